# Gray pointer buses: for each elastic buffer's write pointer (lane clock to core_clk) and read
# pointer (core_clk to lane clock), the late arrival at each bit's first synchronizer stage, at both
# corners, in func mode. Each bus must keep its bit-to-bit arrival spread within 1.0 ns and each
# bit's delay from its launching register's clock pin within 10 ns, as the specification's clocking
# section states. Parasitics are extracted from the routed wires, or estimated from placement on an
# unrouted database (the log says which). GRAY_LIMIT_SCALE scales both limits, so that the check can
# be seen to fail on a good layout.
source flow/settings.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.odb"}]
set scale [expr {[info exists ::env(GRAY_LIMIT_SCALE)] ? $::env(GRAY_LIMIT_SCALE) : 1.0}]
set spread_limit [expr {1.0 * $scale}]
set delay_limit [expr {10.0 * $scale}]

read_db $design
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_corners [file join [file dirname $design] gray_bus_check]
    puts "parasitics: extracted from the routed wires at the kit's maximum and minimum rules"
} else {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
    puts "parasitics: estimated from placement (the database is not routed)"
}
sta::worst_slack_cmd max

# Bus bits: launching register and capturing first stage, found by instance name (the database
# escapes the brackets of a bit index)
proc bus_bits {launch capture} {
    set bits {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {"\\" ""} [$inst getName]]
        if {[regexp "^[string map {. \\.} $capture]\\\[(\[0-9\]+)\\\]" $name -> bit]} {
            dict set bits $bit capture [$inst getName]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {"\\" ""} [$inst getName]]
        if {[regexp "^[string map {. \\.} $launch]\\\[(\[0-9\]+)\\\]" $name -> bit] && [dict exists $bits $bit]} {
            dict set bits $bit launch [$inst getName]
        }
    }
    return $bits
}

# Register data and clock pins by their database terminals
set register_pins {}
foreach pin [concat [all_registers -data_pins] [all_registers -clock_pins]] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc pin_of {inst_name pin_name} {
    global register_pins
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    return [dict get $register_pins $iterm]
}

# Late arrival at a pin for each corner, from the rising edge of its clock: at a data pin over both
# data edges, at a clock pin for the rising edge alone. The path tag gives corner, clock and edge.
proc late_arrivals {pin edges} {
    set result {}
    foreach edge $edges {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) } [$path tag] -> corner clock clock_edge]} continue
            if {$clock_edge ne "^"} continue
            set value [expr {[$path arrival] * 1e9}]
            if {![dict exists $result $corner] || $value > [dict get $result $corner]} { dict set result $corner $value }
        }
        $paths finish
    }
    return $result
}

set failures 0
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend buses "lane${lane} write" "u_lane${lane}_fifo/u_write_sync.d" "u_lane${lane}_fifo/u_write_sync.meta_q"
    lappend buses "lane${lane} read" "u_lane${lane}_fifo/read_gray_q" "u_lane${lane}_fifo/u_read_sync.meta_q"
}
foreach {label launch capture} $buses {
    set bits [bus_bits $launch $capture]
    if {[dict size $bits] != 6} {
        puts "FAIL $label: [dict size $bits] bits found, 6 expected"
        incr failures
        continue
    }
    foreach corner $corners {
        set arrivals {}
        set worst_delay -1e9
        set worst_bit ""
        dict for {bit ends} $bits {
            if {![dict exists $ends launch]} {
                puts "FAIL $label: bit $bit has no launching register"
                incr failures
                continue
            }
            set d_pin [pin_of [dict get $ends capture] D]
            set clk_pin [pin_of [dict get $ends launch] CLK]
            set d_arrivals [late_arrivals $d_pin {rise fall}]
            set clk_arrivals [late_arrivals $clk_pin rise]
            if {![dict exists $d_arrivals $corner] || ![dict exists $clk_arrivals $corner]} {
                puts "FAIL $label $corner: bit $bit has no arrival"
                incr failures
                continue
            }
            set d_late [dict get $d_arrivals $corner]
            set clk_late [dict get $clk_arrivals $corner]
            lappend arrivals $d_late
            set delay [expr {$d_late - $clk_late}]
            if {$delay > $worst_delay} { set worst_delay $delay; set worst_bit $bit }
        }
        if {[llength $arrivals] != 6} continue
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set line [format "%-12s %-4s spread %.3f ns (limit %.3f), delay %.3f ns at bit %s (limit %.3f)" \
            $label $corner $spread $spread_limit $worst_delay $worst_bit $delay_limit]
        if {$spread > $spread_limit || $worst_delay > $delay_limit} {
            puts "FAIL $line"
            incr failures
        } else {
            puts "ok   $line"
        }
    }
}
if {$failures} {
    puts "gray bus check: $failures misses"
    exit 1
}
puts "gray bus check: passed"
