# Insertion delay, skew and clock slew of the built trees in one mode (MODE), at every corner. Skew
# is the worst late latency of one sink less the early latency of another, less the pessimism of
# the clock path that the two share.
source flow/settings.tcl
source flow/clock_latency.tcl
source flow/clock_pessimism.tcl

set mode $::env(MODE)
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/9_cts.odb"}]

# Insertion and skew limits in ns. CLOCK_LIMIT_SCALE scales them all, and CLOCK_SKEW_LIMIT sets
# every skew limit, so that the check can be seen to fail on a good tree.
set limits {
    core_clk  {3.5 0.7}
    lane0_clk {3.0 0.5}
    lane1_clk {3.0 0.5}
    lane2_clk {3.0 0.5}
    lane3_clk {3.0 0.5}
}
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
set scale [expr {[info exists ::env(CLOCK_LIMIT_SCALE)] ? $::env(CLOCK_LIMIT_SCALE) : 1.0}]

# Clock-path slew limits as the SDC sets them, recorded on their way into OpenSTA, which has no
# command that reads them back
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    global slew_limits
    if {$path_type eq "clk"} {
        set name [sta::get_name $clock]
        if {![dict exists $slew_limits $name] || $slew < [dict get $slew_limits $name]} {
            dict set slew_limits $name $slew
        }
    }
    ::sta::set_slew_limit_clk_recorded $clock $rise_fall $path_type $min_max $slew
}

foreach corner {slow fast} {
    if {$corner ni $corners} { error "corner $corner is not set up" }
}

read_db $design
set ::clock_tree_built 1
read_timing constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl

# Extracted parasitics on a routed database, estimates otherwise
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_corners [file join [file dirname $design] clock_tree_check_$mode]
    puts "parasitics: extracted from the routed wires at the kit's maximum and minimum rules"
} else {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
    puts "parasitics: estimated from placement (the database is not routed)"
}
sta::worst_slack_cmd max

# Sinks: register clock pins and SRAM clk0 and clk1. A clock gate's CLK pin is a through pin of the
# tree: its arrival is reported, and it is no skew sink.
set sinks {}
set gate_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set gate_pins [get_full_name $pin] $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {clk0 clk1} {
        set pin [get_pins -quiet [$inst getName]/$port]
        if {[llength $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}

# Offsets of the first pass's routed tree (flow/clock_route.tcl), added on the estimate to the core
# sinks of each leaf driver
set offsets {}
if {[info exists ::env(CLOCK_OFFSETS)]} {
    if {$routed} { error "CLOCK_OFFSETS is for the tree stage's estimate, and $design is routed" }
    set file [open $::env(CLOCK_OFFSETS)]
    while {[gets $file line] >= 0} {
        lassign $line corner driver offset
        dict set offsets $corner $driver $offset
    }
    close $file
    if {![dict size $offsets]} { error "no offsets in $::env(CLOCK_OFFSETS)" }
    puts "parasitics: with the routed tree's offsets at [dict size [dict get $offsets slow]] leaf drivers"
}
proc leaf_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return "" }
    return [[$driver getInst] getName]
}

# Sink latencies, rising edge, late alone and with the early latency and clock path. An offset
# moves the early latency in the ratio of the sink's early to late latency.
foreach {name pin} $sinks {
    set driver [expr {[dict size $offsets] ? [leaf_driver $pin] : ""}]
    foreach {clock corner latency} [clock_latencies $pin rise] {
        set offset 0.0
        if {$clock eq "core_clk" && [dict exists $offsets $corner $driver]} {
            set offset [dict get $offsets $corner $driver]
        }
        dict lappend latencies($clock,$corner) $name [expr {$latency + $offset}]
        if {[info exists paths($clock,$corner)] && [dict exists $paths($clock,$corner) $pin]} continue
        lassign [sink_latencies $pin $clock $corner] late early clock_pins
        set early [expr {$early + $offset * $early / $late}]
        dict set paths($clock,$corner) $pin [list [expr {$late + $offset}] $early $clock_pins]
    }
}
foreach {name pin} $gate_pins {
    foreach {clock corner latency} [clock_latencies $pin rise] {
        dict lappend gate_latencies($clock,$corner) $name $latency
    }
}

# Sink latencies to a file, for flow/sink_shift.py
if {[info exists ::env(SINK_ARRIVALS)]} {
    set out [open $::env(SINK_ARRIVALS) w]
    foreach key [lsort [array names latencies]] {
        lassign [split $key ,] clock corner
        dict for {name latency} $latencies($key) { puts $out [format "%s %s %s %.4f" $clock $corner $name $latency] }
    }
    close $out
}

# Slew at every pin of the trees, only where the SDC limits it
if {[dict size $slew_limits]} {
    set scenes {}
    foreach corner $corners { dict set scenes $corner [sta::find_scene $corner] }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set vertex [lindex [$pin vertices] end]
        set reached {}
        foreach edge {rise fall} {
            foreach {clock corner latency} [clock_latencies $pin $edge] { lappend reached $clock }
        }
        foreach clock [lsort -unique $reached] {
            foreach corner $corners {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list [dict get $scenes $corner]] max 0 6]
                    if {![info exists worst_slew($clock,$corner)] || $slew > [lindex $worst_slew($clock,$corner) 0]} {
                        set worst_slew($clock,$corner) [list $slew [get_full_name $pin]]
                    }
                }
            }
        }
    }
}

set failures 0
foreach clock $clocks {
    foreach corner $corners {
        set label [format "%-9s %-5s %-4s" $clock $mode $corner]
        if {![info exists latencies($clock,$corner)]} {
            puts "FAIL $label: no sinks found"
            incr failures
            continue
        }
        set values [dict values $latencies($clock,$corner)]
        set insertion [tcl::mathfunc::max {*}$values]
        set late_skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
        set far ""
        dict for {name latency} $latencies($clock,$corner) { if {$latency == $insertion} { set far $name } }
        lassign [tree_skew $paths($clock,$corner) $clock $corner] skew late_sink early_sink shared
        if {$shared ne ""} {
            puts [format "pair %s: late %s, early %s, shared to %s" $label \
                [get_full_name $late_sink] [get_full_name $early_sink] [get_full_name $shared]]
        }
        set line [format "%s: sinks %5d, insertion %.3f ns, skew %.3f ns, late only %.3f" $label \
            [llength $values] $insertion $skew $late_skew]
        set missed {}
        if {[dict exists $limits $clock]} {
            lassign [dict get $limits $clock] insertion_limit skew_limit
            set insertion_limit [expr {$insertion_limit * $scale}]
            set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $skew_limit * $scale}]
            append line [format " (limits %.3f, %.3f)" $insertion_limit $skew_limit]
            if {$insertion > $insertion_limit} { lappend missed "insertion at $far" }
            if {$skew > $skew_limit} { lappend missed skew }
        } else {
            append line " (no limits)"
        }
        if {[dict exists $slew_limits $clock]} {
            set slew_limit [expr {[dict get $slew_limits $clock] * 1e9}]
            if {[info exists worst_slew($clock,$corner)]} {
                lassign $worst_slew($clock,$corner) slew where
                append line [format ", slew %.3f ns (limit %.3f)" $slew $slew_limit]
                if {$slew > $slew_limit} { lappend missed "slew at $where" }
            } else {
                lappend missed "no tree pins for the slew limit"
            }
        }
        if {[info exists gate_latencies($clock,$corner)]} {
            set gates [dict values $gate_latencies($clock,$corner)]
            append line [format ", gate CLK pins %d at %.3f to %.3f ns" [llength $gates] \
                [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
        }
        if {[llength $missed]} {
            puts "FAIL $line: [join $missed {, }]"
            incr failures
        } else {
            puts "ok   $line"
        }
    }
}
if {![dict size $slew_limits]} { puts "note: the $mode SDC sets no clock-path slew limit" }

if {$failures} {
    puts "clock tree check, $mode: $failures misses"
    exit 1
}
puts "clock tree check, $mode: passed"
