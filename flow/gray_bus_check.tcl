# Gray pointer buses: for each elastic buffer's write pointer (lane clock to core_clk) and read
# pointer (core_clk to lane clock), the arrivals at each bit's first synchronizer stage, at both
# corners, in func mode. Each bus must keep its bit-to-bit arrival spread within 1.0 ns and each
# bit's delay from its launching register's clock pin within 10 ns, as the specification's clocking
# section states. The spread is the worst late arrival of one bit less the early arrival of another,
# less the pessimism of the clock path that their launching registers share. Parasitics are
# extracted from the routed wires, or estimated from placement on an unrouted database (the log says
# which). GRAY_LIMIT_SCALE scales both limits, and GRAY_SPREAD_LIMIT sets the spread limit in ns,
# so that the check can be seen to fail on a good layout.
source flow/settings.tcl
source flow/clock_latency.tcl
source flow/clock_pessimism.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.odb"}]
set scale [expr {[info exists ::env(GRAY_LIMIT_SCALE)] ? $::env(GRAY_LIMIT_SCALE) : 1.0}]
set spread_limit [expr {[info exists ::env(GRAY_SPREAD_LIMIT)] ? $::env(GRAY_SPREAD_LIMIT) : 1.0 * $scale}]
set delay_limit [expr {10.0 * $scale}]

foreach corner {slow fast} {
    if {$corner ni $corners} { error "corner $corner is not set up" }
}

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

# A bit's latest and earliest arrival at its capture register's D pin over both data edges, from
# the rising edge at its launching register's clock pin, with each path's clock pins from the source
proc bit_arrivals {d_pin clk_pin clock corner} {
    set result {}
    foreach min_max {max min} {
        set found [extreme_path $d_pin $clock $corner $min_max [list network 0 sources rise through $clk_pin]]
        if {$found eq ""} { return "" }
        lassign $found arrival path
        set pins [root_first $path]
        lappend result $arrival [lrange $pins 0 [lsearch -exact $pins $clk_pin]]
    }
    return $result
}

# Launching clock of a register, from its clock pin
proc launch_clock {clk_pin} {
    set clocks {}
    foreach {clock corner latency} [clock_latencies $clk_pin rise] { lappend clocks $clock }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { error "[get_full_name $clk_pin]: clocks '$clocks', one expected" }
    return $clocks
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
        set clocks {}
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
            set clock [launch_clock $clk_pin]
            dict set clocks $bit $clock
            set found [bit_arrivals $d_pin $clk_pin $clock $corner]
            set clk_late [extreme_path $clk_pin $clock $corner max {edges rise sources rise}]
            if {$found eq "" || $clk_late eq ""} {
                puts "FAIL $label $corner: bit $bit has no arrival"
                incr failures
                continue
            }
            dict set arrivals $bit $found
            set delay [expr {[lindex $found 0] - [lindex $clk_late 0]}]
            if {$delay > $worst_delay} { set worst_delay $delay; set worst_bit $bit }
        }
        if {[dict size $arrivals] != 6} continue
        if {[llength [lsort -unique [dict values $clocks]]] != 1} {
            puts "FAIL $label $corner: bits launched by [lsort -unique [dict values $clocks]]"
            incr failures
            continue
        }

        # Every ordered pair of bits
        set spread -1e9
        set lates {}
        dict for {first late_entry} $arrivals {
            lassign $late_entry late late_pins
            lappend lates $late
            dict for {second early_entry} $arrivals {
                if {$first == $second} continue
                lassign $early_entry - - early early_pins
                set shared [last_shared $late_pins $early_pins]
                set pessimism [expr {$shared eq "" ? 0.0 : [pin_pessimism $shared $clock $corner]}]
                set value [expr {$late - $early - $pessimism}]
                if {$value > $spread} {
                    set spread $value
                    set pair "$first-$second"
                    set shared_name [expr {$shared eq "" ? "none" : [get_full_name $shared]}]
                }
            }
        }
        set late_spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
        set line [format "%-12s %-4s spread %.3f ns at bits %s from %s, late only %.3f (limit %.3f), delay %.3f ns at bit %s (limit %.3f)" \
            $label $corner $spread $pair $shared_name $late_spread $spread_limit $worst_delay $worst_bit $delay_limit]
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
