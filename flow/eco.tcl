# One ECO round on the routed database: with the parasitics that flow/extract.tcl wrote, antenna
# misses get diodes and slew, capacitance, setup and hold are repaired, and the design is routed
# again. A clean database passes through unchanged.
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

# Diodes where the routed wires break the antenna rules, then repair without incremental routing,
# which sends every changed net through the router's congestion iterations. Every cell may move at
# legalization, since every wire is then destroyed and the design routed again from new guides:
# with the unchanged cells locked, legalization left 431 overlaps, and the router stopped on a
# repair net (DRT-0206, run closure-1).
lassign [summary "round $round, before"] worst misses
set violations [check_antennas -report_file ${prefix}_antenna_before.rpt]
puts "ECO round $round: $violations antenna nets on the routed input"
if {$worst < 0 || $misses > 0 || $violations > 0} {
    # Diodes at the routed wires stopped in repair_antennas' own legalization (DPL-0036 on 30 of
    # them, run closure-1), so they wait for antenna_diodes
    if {$violations && $antenna_diodes} {
        repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
    join_front_end
    detailed_placement -max_displacement $eco_displacement
    check_placement -verbose
    summary "round $round, repaired on the extracted parasitics"

    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -congestion_iterations $route_iterations -allow_congestion
    detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
    puts "ECO round $round: [check_antennas -report_file ${prefix}_antenna.rpt] antenna nets after routing"
}
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
