# Clock trees, then setup and hold repair at the slow and fast corners
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/8_place.odb
read_timing constraints/func.sdc

# Scan enable and test mode stay free, as in placement, so that the shift paths get hold repair
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# New cells inside the front-end fence join it, or legalization pushes them out
proc join_front_end {} {
    set block [ord::get_db_block]
    set group [$block findGroup front_end]
    set fence [lindex [[$block findRegion front_end] getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "cells joining the front-end fence: $joined"
}

# One clkbuf_16 at a point in um, between two nets, kept out of repair
proc clock_buffer {name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set_dont_touch [get_cells $name]
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Clock buffer chain of a given length between two nets, for balancing
proc delay_stages {prefix count x y input output} {
    set net $input
    for {set stage 0} {$stage < $count} {incr stage} {
        set next [expr {$stage == $count - 1 ? $output : [clock_net ${prefix}_$stage]}]
        clock_buffer ${prefix}_$stage [expr {$x + 12.0 * $stage}] $y $net $next
        set net $next
    }
}

# Core trunk stops: the root beside the pin, then north into channel B, and west along its middle to
# the front end. Every stop is a pair of clkbuf_16 on the same nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [design_geometry]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set channel_b [expr {([lindex [dict get $geometry macros u_hist_even] 1] + $sram_height \
    + [lindex [dict get $geometry macros u_err0] 1]) / 2}]
set root_x [expr {[[[$block findBTerm core_clk] getBBox] xMin] / double($dbu)}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set front_x [expr {[lindex [dict get $geometry fence] 2] + 20.0}]
set trunk_stops [list [list $root_x $root_y] [list $root_x $channel_b]]
set west_stops [expr {max(1, round(($root_x - $front_x) / $trunk_spacing))}]
for {set stop 1} {$stop <= $west_stops} {incr stop} {
    lappend trunk_stops [list [expr {$root_x - ($root_x - $front_x) * $stop / $west_stops}] $channel_b]
}
set last_stop [expr {[llength $trunk_stops] - 1}]

# Sinks come off the pin's net before the trunk takes it
set port_net [$block findNet core_clk]
set core_sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend core_sinks $iterm
        $iterm disconnect
    }
}

set previous $port_net
for {set stop 0} {$stop <= $last_stop} {incr stop} {
    set trunk($stop) [clock_net core_trunk_$stop]
    lassign [lindex $trunk_stops $stop] x y
    clock_buffer core_trunk_${stop}_a $x $y $previous $trunk($stop)
    clock_buffer core_trunk_${stop}_b [expr {$x + 12.0}] $y $previous $trunk($stop)
    set previous $trunk($stop)
}

# Sink groups. Clock gates are groups of their own. Ungated registers are grouped by region: the
# front end, the north band, and each SRAM row with a neighbouring channel, split east and west at
# column c3. SRAM clock pins come off here and go onto the register leaves once the trees are built.
set fence [dict get $geometry fence]
set row_2_y [lindex [dict get $geometry macros u_err0] 1]
set row_1_y [lindex [dict get $geometry macros u_err1] 1]
set north_y [expr {$row_1_y + $sram_height}]
set east_x [lindex [dict get $geometry macros u_corr_odd] 0]
set sram_pins {}
set gates {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $iterm
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < [lindex $fence 2]} {
        set region front
    } elseif {$y >= $north_y} {
        set region north
    } elseif {$y >= $row_2_y + $sram_height} {
        set region row_1
    } elseif {$y >= $row_2_y} {
        set region row_2
    } else {
        set region row_3
    }
    if {$region ne "front" && $region ne "north"} {
        append region [expr {$x < $east_x ? "_west" : "_east"}]
    }
    lappend region_sinks($region) $iterm
}

proc nearest_stop {x y} {
    global trunk_stops last_stop
    set best 1
    for {set stop 1} {$stop <= $last_stop} {incr stop} {
        lassign [lindex $trunk_stops $stop] stop_x stop_y
        set distance [expr {abs($x - $stop_x) + abs($y - $stop_y)}]
        if {$stop == 1 || $distance < $nearest} { set nearest $distance; set best $stop }
    }
    return $best
}

proc centroid {iterms} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Regional taps. A group on the last stop gets its tap at its centroid. Any other group is fed by a
# clkbuf_16 at its stop, so that the trunk carries no branch wire, and CTS puts the leaf tree's root
# buffer at the centroid. Clock gates are fed the same way, except on the last stop, which they
# load directly to save the stage on the slowest branch. Balancing stages go ahead of each root.
set leaf_nets {}
set tree_roots {}
foreach region [lsort [array names region_sinks]] {
    lassign [centroid $region_sinks($region)] x y
    set stop [nearest_stop $x $y]
    lassign [lindex $trunk_stops $stop] stop_x stop_y
    if {$stop == $last_stop} { lassign [list $x $y] stop_x stop_y }
    set leaf [clock_net core_tap_$region]
    set tap [clock_buffer core_tap_$region $stop_x [expr {$stop_y + 10.0}] $trunk($stop) $leaf]
    foreach iterm $region_sinks($region) { $iterm connect $leaf }
    lappend leaf_nets core_tap_$region
    dict set tree_roots $region [list [$tap findITerm A] $stop_x [expr {$stop_y + 20.0}] $region_sinks($region)]
    puts [format "core tap %s at %.0f %.0f from stop %d: %d sinks" $region $x $y $stop [llength $region_sinks($region)]]
}
foreach iterm $gates {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set stop [nearest_stop $x $y]
    lassign [lindex $trunk_stops $stop] stop_x stop_y
    set name [$inst getName]
    if {$stop == $last_stop} {
        $iterm connect $trunk($stop)
        set root $iterm
    } else {
        set branch [clock_net core_feed_[string map {/ _} $name]]
        set feed [clock_buffer core_feed_[string map {/ _} $name] $stop_x [expr {$stop_y - 10.0}] $trunk($stop) $branch]
        $iterm connect $branch
        set root [$feed findITerm A]
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated getITerms] { if {[$sink isInputSignal]} { lappend sinks $sink } }
    lappend leaf_nets [$gated getName]
    dict set tree_roots $name [list $root $stop_x [expr {$stop_y - 20.0}] $sinks]
    puts [format "clock gate %s at %.0f %.0f from stop %d: %d sinks" [$inst getName] $x $y $stop [llength $sinks]]
}
# A clkbuf_16 at each lane and cfg clock port, whose net then takes the tree
set port_trees {}
foreach port {lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk} {
    set net [$block findNet $port]
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 12 * $dbu) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
    set root [clock_net ${port}_root]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    clock_buffer ${port}_port $x $y $net $root
    lappend port_trees ${port}_root
}

# Leaf trees below the taps and the gates, and the lane and register port trees
# Tree nets get no non-default rule here, because repair_timing after the tree can stop on one
# (ODB-0445). Wider clock wires are set before routing.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis \
    -clk_nets [concat $leaf_nets $port_trees] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr none

# SRAM clock pins on the nearest leaf of an ungated register tree, so that they arrive with the
# registers around them rather than a tree level early
set leaf_drivers {}
foreach region [array names region_sinks] {
    set pending [list [$block findNet core_tap_$region]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" \
                    && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [$output getNet]
            } else {
                set drives_register 1
            }
        }
        if {$drives_register} { lappend leaf_drivers $net }
    }
}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net $leaf_drivers {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $nearest} { set nearest $distance; set best $net }
    }
    $iterm connect $best
    puts [format "SRAM pin %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$nearest / double($dbu)}]]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balancing. Each leaf tree's slowest sink is brought up to the slowest tree's with clock buffer
# stages ahead of its root, measured at the slow corner.
set sink_pins {}
foreach pin [sta::all_registers -clock_pins] { dict set sink_pins [sta::sta_to_db_pin $pin] $pin }
foreach pin [get_pins -quiet -hierarchical */CLK] { dict set sink_pins [sta::sta_to_db_pin $pin] $pin }

# Slow-corner latency range of each leaf tree's sinks
proc tree_latencies {} {
    global tree_roots sink_pins
    set result {}
    dict for {name root} $tree_roots {
        set values {}
        foreach iterm [lindex $root 3] {
            if {[dict exists $sink_pins $iterm]} {
                lappend values [get_property [dict get $sink_pins $iterm] arrival_max_rise]
            }
        }
        dict set result $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $result
}

proc balance_trees {passes} {
    global tree_roots balance_stage
    for {set pass 0} {$pass < $passes} {incr pass} {
        set latencies [tree_latencies]
        if {$pass == 0} {
            set target 0.0
            dict for {name range} $latencies { set target [expr {max($target, [lindex $range 1])}] }
        }
        set inserted 0
        dict for {name range} $latencies {
            lassign $range low high
            set stages [expr {int(($target - $high) / $balance_stage + 0.3)}]
            puts [format "balance pass %d: %-22s %.3f to %.3f ns, %d stages" $pass $name $low $high $stages]
            if {$stages == 0} continue
            lassign [dict get $tree_roots $name] iterm x y
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set feed [$iterm getNet]
            $iterm disconnect
            set root_net [clock_net core_balance_${pass}_$name]
            delay_stages core_balance_${pass}_$name $stages [expr {$x + 15.0}] [expr {$y + 10.0}] $feed $root_net
            $iterm connect $root_net
            $inst setDoNotTouch $kept
            incr inserted $stages
        }
        if {!$inserted} break
        estimate_parasitics -placement
    }
}
balance_trees 3

set_dont_touch [get_nets {core_clk core_trunk_*}]
join_front_end
detailed_placement

# Tree before repair
write_db $build/9_cts_tree.odb

estimate_parasitics -placement
foreach corner $corners {
    puts [format "after the tree, corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Setup repair, then hold repair on the legalized placement
set hold_margin 0.05
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
join_front_end
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalization of the hold buffers
# The trunk is released first, because global_connect skips instances marked dont_touch (ODB-0383)
unset_dont_touch [get_cells {core_trunk_* core_tap_* core_feed_* core_balance_* *_clk_port}]
unset_dont_touch [get_nets {core_clk core_trunk_*}]
join_front_end
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/9_cts.odb

# Reports
estimate_parasitics -placement
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
sta::redirect_file_begin $build/9_cts.rpt
report_design_area
report_clock_skew -digits 3
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
sta::redirect_file_end
