# One ECO round on the routed database: with the parasitics that flow/extract.tcl wrote, slew,
# capacitance, setup and hold are repaired with the placement of unchanged cells locked, the design
# is routed again, and new antenna misses get diodes. A clean database passes through unchanged.
source flow/settings.tcl
source flow/back_end.tcl
set_thread_count $::env(THREADS)
set round $::env(ECO_ROUND)
set prefix $build/12_eco_$round

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_timing constraints/func.sdc
# Scan enable and test mode stay free, so that shift paths keep their hold repair
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
pad_masters
source flow/front_end.tcl
source flow/reroute.tcl
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef }

proc summary {label} {
    global corners
    set worst 0.0
    foreach corner $corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "ECO %s, corner %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $label $corner \
            $setup [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
        set worst [expr {min($worst, $setup, $hold)}]
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts "ECO $label: $slew slew and $cap capacitance misses"
    return [list $worst [expr {$slew + $cap}]]
}

# Repair without incremental routing, which sends every changed net through the router's
# congestion iterations, then every wire destroyed and the design routed again from its guides.
# Antenna jumpers on these guides left a repair buffer's net unconnected in detailed routing
# (DRT-0206, run closure-1), so the round gives diodes only.
lassign [summary "round $round, before"] worst misses
if {$worst < 0 || $misses > 0} {
    set locked [lock_placed]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
    join_front_end
    detailed_placement -max_displacement $eco_displacement
    unlock $locked
    summary "round $round, repaired on the extracted parasitics"

    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -congestion_iterations $route_iterations -allow_congestion
    detailed_route -output_drc ${prefix}_drc.rpt -verbose 1

    # Diodes where the new routes break the antenna rules
    set violations [check_antennas -report_file ${prefix}_antenna.rpt]
    puts "ECO round $round: $violations antenna nets after routing"
    if {$violations} {
        set before [net_signatures]
        set locked [lock_placed]
        repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
        join_front_end
        detailed_placement -max_displacement $eco_displacement
        unlock $locked
        destroy_touched $before
        detailed_route -output_drc ${prefix}_antenna_drc.rpt -verbose 1
        puts "ECO round $round: [check_antennas] antenna nets after diodes"
    }
}
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
