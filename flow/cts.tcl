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

# Core trunk stops: the root beside the pin, then north into channel B, and west along its middle to
# the front end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [design_geometry]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set channel_b [expr {([lindex [dict get $geometry macros u_hist_even] 1] + $sram_height \
    + [lindex [dict get $geometry macros u_err0] 1]) / 2}]
set root_x [expr {[[[$block findBTerm core_clk] getBBox] xMin] / double($dbu)}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set front_x [expr {[lindex [dict get $geometry fence] 2] + 20.0}]
set trunk_stops [list \
    [list $root_x $root_y] \
    [list $root_x $channel_b] \
    [list [expr {($root_x + $front_x) / 2}] $channel_b] \
    [list $front_x $channel_b]]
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
    clock_buffer core_trunk_$stop {*}[lindex $trunk_stops $stop] $previous $trunk($stop)
    set previous $trunk($stop)
}

# Each sink goes to its nearest stop past the root
foreach iterm $core_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best 1
    for {set stop 1} {$stop <= $last_stop} {incr stop} {
        lassign [lindex $trunk_stops $stop] stop_x stop_y
        set distance [expr {abs($x / double($dbu) - $stop_x) + abs($y / double($dbu) - $stop_y)}]
        if {$stop == 1 || $distance < $nearest} { set nearest $distance; set best $stop }
    }
    lappend tap_sinks($best) $iterm
}

# Taps. A stop nearer the root gets one matched stage for each stop beyond it, so that every tap
# arrives together. Clock gates hang on the tap itself, the other sinks on a tap buffer whose net
# gets a leaf tree.
set leaf_nets {}
for {set stop 1} {$stop <= $last_stop} {incr stop} {
    if {![info exists tap_sinks($stop)]} continue
    lassign [lindex $trunk_stops $stop] x y
    set tap $trunk($stop)
    for {set match 0} {$match < $last_stop - $stop} {incr match} {
        set net [clock_net core_match_${stop}_$match]
        clock_buffer core_match_${stop}_$match [expr {$x + 10.0 * ($match + 1)}] $y $tap $net
        set tap $net
    }
    set leaf [clock_net core_tap_$stop]
    clock_buffer core_tap_$stop $x [expr {$y + 5.0}] $tap $leaf
    lappend leaf_nets core_tap_$stop
    foreach iterm $tap_sinks($stop) {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            $iterm connect $tap
            lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        } else {
            $iterm connect $leaf
        }
    }
    puts "core trunk stop $stop at [format {%.0f %.0f} $x $y]: [llength $tap_sinks($stop)] sinks"
}
set_dont_touch [get_nets {core_clk core_trunk_* core_match_*}]

# Leaf trees below the taps and the gates, and the lane and register port trees
# Tree nets get no non-default rule here, because repair_timing after the tree can stop on one
# (ODB-0445). Wider clock wires are set before routing.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis \
    -clk_nets [concat $leaf_nets lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 100 \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr none

join_front_end
detailed_placement

# Tree before repair, for the clock tree check
write_db $build/9_cts_tree.odb

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
    puts [format "after the tree, corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair
set hold_margin 0.05
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalization
# The trunk is released first, because global_connect skips instances marked dont_touch (ODB-0383)
unset_dont_touch [get_cells {core_trunk_* core_match_* core_tap_*}]
unset_dont_touch [get_nets {core_clk core_trunk_* core_match_*}]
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
