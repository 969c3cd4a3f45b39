# Antenna repair on the routed database: violations get diodes, the diodes are legalized with the
# front end's fence joined and room to move, and the touched nets routed again, in up to
# antenna_rounds rounds
source flow/settings.tcl
source flow/back_end.tcl
set_thread_count $::env(THREADS)

read_db $build/11_route_drt.odb
pad_masters
source flow/front_end.tcl
source flow/reroute.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 0} {$round < $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $build/11_antenna_$round.rpt]
    puts "antenna check, round $round: $violations nets"
    if {$violations == 0} break
    set before [net_signatures]
    set locked [lock_placed]
    repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    join_front_end
    legalize -max_displacement $eco_displacement
    unlock $locked
    check_placement -verbose
    puts "antenna round $round: [destroy_touched $before] nets touched"
    detailed_route -output_drc $build/11_route_drc_$round.rpt -verbose 1
}
set violations [check_antennas -report_file $build/11_antenna_final.rpt]
puts "antenna check: $violations nets"
global_connect
write_db $build/11_route.odb
