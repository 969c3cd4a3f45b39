# Core clock tree nets routed alone and fixed, ahead of global routing. CLOCK_PASS=route routes them and
# writes a DEF with their paths FIXED; CLOCK_PASS=load reads that DEF back into a database.
source flow/settings.tcl
source flow/back_end.tcl
source flow/reroute.tcl
set_thread_count $::env(THREADS)

if {$::env(CLOCK_PASS) eq "route"} {
    read_db $build/9_cts.odb
    read_timing constraints/func.sdc

    # Clock wires on met3 and met4, kept off met1: a fixed met1 wire shorts against the pin access
    # of the cells beside it, which the router cannot mend later
    set_routing_layers -signal [lindex $clock_layers 0]-[lindex $signal_layers 1] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # The core tree's nets down to the mids: port, trunk, point, balancing and mid outputs. The leaf
    # nets into registers and SRAM clock pins are left to the signal route, since on met3 and met4
    # alone the router ended with met3 spacing misses at their pins.
    set block [ord::get_db_block]
    set clock_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^core_(port|trunk|point|leafpoint|balance|mid)_} [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} { set output [$inst findITerm X] }
        lappend clock_nets [[$output getNet] getName]
    }
    puts "clock nets: [llength $clock_nets]"

    set_nets_to_route $clock_nets
    global_route -verbose
    detailed_route -output_drc $build/9_clocks_drc.rpt -verbose 1
    require_clean_route $build/9_clocks_drc.rpt

    # Only paths read from a DEF as FIXED stay fixed: the router rips up routed wires, and the net's
    # wire type alone changes nothing
    foreach name $clock_nets {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} { error "clock net $name has no wire" }
        $net setWireType FIXED
    }
    write_def $build/9_clocks.def
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $build/9_clocks.def
    write_db $build/9_clocks.odb
}
