# Antenna diodes on the routed database: one diode at each pin that check_antennas names
# (flow/diodes.tcl), legalized a site clear of its neighbours with every other cell locked, and the
# nets that the diodes join routed again, as in an ECO round but with fresh guides in place of
# corridors over the old wire.
#
# In rc-19 the routed database had 930 antenna nets, and ECO round 0's antenna pass routed 888 of
# them again inside corridors over their old wire: 25,989 violations after the first iteration and
# 424 after the twelfth, 1 h 18 min later (record rc-19). With fresh guides, the same kind of pass
# on closure-2's routed design ended clean in 24.5 minutes at 4 threads (run antenna-1). A net that
# incremental global routing sends more than 1 mm beyond its pins' box gets its old guides back
# (use_fallbacks in flow/reroute.tcl, guide_corridors in flow/route_buffers.tcl), as in every ECO
# round.
source flow/settings.tcl
source flow/back_end.tcl
set_thread_count $::env(THREADS)

read_db $build/11_route_drt.odb
pad_masters
source flow/front_end.tcl
source flow/reroute.tcl
source flow/diodes.tcl
source flow/route_buffers.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# On a routed database the wires hold their pin access already, as in the ECO rounds
foreach {layer adjustment} $eco_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set violations [check_antennas -report_file $build/11_antenna_before.rpt]
puts "antenna check after detailed routing: $violations nets"
if {$violations > 0} {
    # The fence has placed the front end; diodes go next to their pins, inside it or out
    release_front_end
    global_route -start_incremental
    set before [net_signatures]
    set masters [inst_masters]
    lassign [place_diodes $build/11_antenna_before.rpt $antenna_margin ANTENNA_ROUTE] placed uncured
    puts "antenna diodes: $placed, [llength $uncured] pins that one diode does not cure"
    set locked [lock_unchanged $masters]
    puts "antenna diodes: [pad_moving] cells padded"
    legalize -max_displacement $eco_displacement
    unlock $locked
    check_placement -verbose
    puts "antenna diodes: [keep_fallbacks $before] nets keep their guides as fallbacks"
    puts "antenna diodes: [destroy_touched $before] nets touched"
    global_route -end_incremental -allow_congestion
    puts "antenna diodes: [use_fallbacks] nets sent more than 1 mm beyond their pins go back to their old guides"
    puts "antenna diodes: [guide_corridors] nets routed in their old guides"
    route_eco $build/11_antenna_drc.rpt $build/11_antenna.log $build/11_antenna_no_access.txt
}
set violations [check_antennas -report_file $build/11_antenna_final.rpt]
puts "antenna check: $violations nets"
global_connect
write_db $build/11_route.odb
