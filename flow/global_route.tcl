# Global routing on met1 to met4 after the clock trees, repair on global-route parasitics, then
# antenna repair on the routing guides
source flow/settings.tcl
source flow/back_end.tcl
source flow/reroute.tcl
set_thread_count $::env(THREADS)

read_db $build/9_clocks.odb
set ::clock_tree_built 1
read_timing constraints/func.sdc
# Scan enable stays free, as in placement, so that the shift paths get hold repair; test mode
# stays at 0 (reason in flow/place.tcl)
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
pad_masters
source flow/front_end.tcl

# The clock nets are routed and fixed already (flow/clock_route.tcl): global routing leaves them
# out and counts their wires as blockage.
set clock_wired {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { dict set clock_wired [$net getName] 1 }
}
# Lower layers lose more capacity to cell pins and the met1 rails
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/10_groute_congestion.rpt -congestion_iterations $route_iterations \
    -allow_congestion -verbose

# The estimate gives the fixed clock nets no wire, since they have no guides, so the clock
# latencies below read low (record tree-6)
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "after global routing, corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Slew, capacitance, setup and hold repair on global-route parasitics, so that detailed routing
# routes the repaired design once. Left to the ECO stage, rc-19's routed database read -1.985 ns at
# global routing and -2.267 ns once extracted, with 1,559 slew misses; ECO round 0 repaired it but
# then routed 1,952 touched nets for over two hours (record rc-19). Run closure-1 dropped this step
# because each net that repair changed went back through the router's congestion iterations, with
# overflow left there; global routing now ends with none (rc-19). Cells with a pin on a fixed clock
# wire keep their size and place, since the wire ends at their pins. New and resized cells move at
# legalization, the rest is locked, and incremental global routing routes the nets that moved.
proc stage_time {label} {
    global stage_start
    puts [format "global-route repair, %s: %.0f s" $label [expr {[clock seconds] - $stage_start}]]
}
set stage_start [clock seconds]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_wired [$net getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
            break
        }
    }
}
puts "cells held at the fixed clock wires: [llength $held]"
set masters [inst_masters]
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
stage_time "design repair"
repair_timing -setup -setup_margin $setup_margin
stage_time "setup repair"
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
stage_time "hold repair"
foreach inst $held { $inst setDoNotTouch 0 }
global_route -start_incremental
# The fence has placed the front end, and new and resized cells are legalized next to their pins,
# inside it or out, each a site clear of its neighbours (pad_moving), as in the ECO rounds. Without
# the padding, detailed routing of rc-21 still had 1,509 violations after its sixth iteration, most
# of them met1 and met2 shorts, where rc-19's ended clean in 1,087 s; with the fence's group in
# place, legalization of the padded cells crashed in its padding check (signal 11 in
# PlacementDRC::checkPadding under placeGroups, rc-21's first try).
release_front_end
set locked [lock_unchanged $masters]
puts "global-route repair: [pad_moving] new and resized cells padded"
legalize -max_displacement $eco_displacement
unlock $locked
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/10_groute_congestion_repair.rpt
stage_time "legalization and incremental routing"
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "after repair on global-route parasitics, corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "after repair on global-route parasitics: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

sta::redirect_file_begin $build/10_groute.rpt
report_design_area
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 3
sta::redirect_file_end

# Antennas: jumpers to a higher layer in the guides here, and diodes after detailed routing. On the
# guides, diodes alone came to 7,114, and the router's rerouting of them had not ended after 35
# minutes. Jumpers leave the global-route parasitics stale, so the reports come first. Without
# -allow_congestion here the rerouted guides are marked congested, and detailed routing refuses
# them (DRT-0352).
repair_antennas -jumper_only -ratio_margin $antenna_margin -allow_congestion

# The antenna repair leaves a wire on every net, drawn along its guides. Detailed routing takes
# them as routed beside the fixed clock wires, and stopped on pins without access (DRT-1231, run
# dr-1), so only the clock route's wires stay.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $clock_wired [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
}
puts "antenna repair wires dropped: $dropped, clock route wires kept: [dict size $clock_wired]"
check_placement -verbose
global_connect

write_db $build/10_groute.odb
