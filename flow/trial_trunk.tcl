# Trial clock trunk of clkinv_16 stages, routed and extracted, and the clock wire RC that matches it
source flow/settings.tcl
source flow/reroute.tcl
set_thread_count $::env(THREADS)

# TRUNK_DIRECTION north gives a met4 trunk, east a met3 trunk
set direction $::env(TRUNK_DIRECTION)
set trunk_layer [dict get {north met4 east met3} $direction]
set stage_pitch 1000.0
set stage_count 4
set prefix $build/trial_trunk_$direction
file mkdir $build

# Chain netlist, with a clkbuf_16 at the pin as at the core clock port, then stage_count clkinv_16
# stages and one more clkinv_16 as the last stage's load
set nets {}
for {set stage 0} {$stage <= $stage_count} {incr stage} { lappend nets trunk_$stage }
set netlist [open $prefix.v w]
puts $netlist "module trial_trunk (clock_in, clock_out);"
puts $netlist "  input clock_in;\n  output clock_out;\n  wire [join $nets {, }];"
puts $netlist "  sky130_fd_sc_hd__clkbuf_16 port (.A(clock_in), .X(trunk_0));"
for {set stage 0} {$stage <= $stage_count} {incr stage} {
    set output [expr {$stage == $stage_count ? "clock_out" : "trunk_[expr {$stage + 1}]"}]
    puts $netlist "  sky130_fd_sc_hd__clkinv_16 stage_$stage (.A(trunk_$stage), .Y($output));"
}
puts $netlist "endmodule"
close $netlist

read_lef $tech_lef
read_lef $cell_lef
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner $corner_lib($corner) }
read_verilog $prefix.v
link_design trial_trunk

# Outline, a strip 100 um wide along the trunk
proc along {distance {offset 40.0}} {
    global direction
    return [expr {$direction eq "north" ? [list $offset $distance] : [list $distance $offset]}]
}
lassign [along [expr {($stage_count + 1) * $stage_pitch + 80.0}] 100.0] width height
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 10.12 10.88 [expr {$width - 10.12}] [expr {$height - 10.88}]] -site $site
source $platform/make_tracks.tcl

# Cells and pins along the trunk
place_inst -name port -location [along 20.0] -status PLACED
for {set stage 0} {$stage <= $stage_count} {incr stage} {
    place_inst -name stage_$stage -location [along [expr {20.0 + ($stage + 1) * $stage_pitch}]] -status PLACED
}
if {$direction eq "north"} {
    place_pin -pin_name clock_in -layer $pin_layer_vertical -location {45 0} -pin_size {0.28 2} -force_to_die_boundary
    place_pin -pin_name clock_out -layer $pin_layer_vertical -location [list 45 $height] -pin_size {0.28 2} \
        -force_to_die_boundary
} else {
    place_pin -pin_name clock_in -layer $pin_layer_horizontal -location {0 45} -pin_size {2 0.3} -force_to_die_boundary
    place_pin -pin_name clock_out -layer $pin_layer_horizontal -location [list $width 45] -pin_size {2 0.3} \
        -force_to_die_boundary
}
detailed_placement

# Power grid as the core's
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $strap4 width] -pitch [dict get $strap4 pitch] \
    -offset [dict get $strap4 offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $strap5 width] -pitch [dict get $strap5 pitch] \
    -offset [dict get $strap5 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen

# Timing with the constraints' input drive and derates
# The chain is timed as an unconstrained path from clock_in, which gives each corner's arrival at
# every pin. Its nets are marked CLOCK, so that estimate_parasitics takes them as clock nets.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source flow/rc.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { $net setSigType CLOCK }
}

# Each stage's delay at a corner, from its input to the next stage's input, as the mean over both
# input edges, and its worse input slew
proc stage_figures {corner} {
    global stage_count
    foreach edge {rise fall} {
        set path [find_timing_paths -scenes $corner -${edge}_from [get_ports clock_in] -unconstrained -path_delay max]
        foreach point [get_property $path points] {
            set arrival($edge,[get_full_name [$point pin]]) [expr {[$point arrival] * 1e9}]
        }
    }
    set scene [list [sta::find_scene $corner]]
    set figures {}
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        set from stage_$stage/A
        set to stage_[expr {$stage + 1}]/A
        set delay [expr {($arrival(rise,$to) - $arrival(rise,$from) + $arrival(fall,$to) - $arrival(fall,$from)) / 2}]
        set vertex [lindex [[get_pins $from] vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 6], [$vertex slew_scenes_string fall $scene max 0 6])}]
        lappend figures [list $delay $slew]
    }
    return $figures
}

# Means over the stages whose input comes from a clkinv_16, which leaves out stage_0
proc trunk_means {corner} {
    set figures [lrange [stage_figures $corner] 1 end]
    set delays [lmap figure $figures { lindex $figure 0 }]
    set slews [lmap figure $figures { lindex $figure 1 }]
    return [list [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
}

proc report_stages {title corner} {
    global stage_pitch
    set stage 0
    foreach figure [stage_figures $corner] {
        puts [format "%s, corner %s: stage_%d %.4f ns, input slew %.4f ns" $title $corner $stage {*}$figure]
        incr stage
    }
    lassign [trunk_means $corner] delay slew
    puts [format "%s, corner %s: %.4f ns per mm, stage %.4f ns, input slew %.4f ns" $title $corner \
        [expr {$delay * 1000.0 / $stage_pitch}] $delay $slew]
}

# Estimates before the trial: the tree stage's clock RC, then the layer's own RC
estimate_parasitics -placement
foreach corner $corners { report_stages "estimate, clock RC of rc.tcl" $corner }
foreach corner $corners { set_wire_rc -clock -corner $corner -layer $trunk_layer }
estimate_parasitics -placement
foreach corner $corners { report_stages "estimate, $trunk_layer RC of rc.tcl" $corner }

# Routing on the flow's clock layers
# Global routing takes its clock nets from the timing graph, where the chain has no clock, so the
# signal range is set to the clock layers as well.
set_routing_layers -signal [join $clock_layers -] -clock [join $clock_layers -]
global_route -verbose
detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
require_clean_route ${prefix}_drc.rpt
set trunk_nets [lrange $nets 1 end]
report_wire_length -net $trunk_nets -detailed_route -verbose

# Extraction at both corners as sign-off's
extract_corners $prefix

# Wire resistance in ohm and capacitance in pF of each net in a SPEF file
proc spef_wires {file} {
    set stream [open $file]
    set names {}
    set wires {}
    set net ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> id capacitance]} {
            set net [dict get $names $id]
            dict set wires $net [list 0.0 $capacitance]
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            dict set names $id $name
        } elseif {$net ne "" && [regexp {^\d+ \S+ \S+ (\S+)\s*$} $line -> resistance]} {
            lassign [dict get $wires $net] total capacitance
            dict set wires $net [list [expr {$total + $resistance}] $capacitance]
        }
    }
    close $stream
    return $wires
}

# Manhattan distance in um between a net's two pins
proc pin_span {net_name} {
    set block [ord::get_db_block]
    set places {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        set box [$iterm getBBox]
        lappend places [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign $places x1 y1 x2 y2
    return [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double([$block getDbUnitsPerMicron])}]
}

# Extracted figures, per mm of pin span over the trunk nets, with the vias in the resistance
foreach corner $corners {
    report_stages "extracted $trunk_layer" $corner
    set target($corner) [lindex [trunk_means $corner] 0]
    set wires [spef_wires ${prefix}_$corner.spef]
    set resistance 0.0
    set capacitance 0.0
    set span 0.0
    foreach net $trunk_nets {
        lassign [dict get $wires $net] net_resistance net_capacitance
        set resistance [expr {$resistance + $net_resistance}]
        set capacitance [expr {$capacitance + $net_capacitance}]
        set span [expr {$span + [pin_span $net]}]
    }
    set extracted($corner) [list [expr {$resistance / $span / 1000.0}] [expr {$capacitance / $span}]]
    puts [format "extracted %s, corner %s: %.1f ohm and %.1f fF per mm over %.1f um of pin span" $trunk_layer $corner \
        [expr {$resistance / $span * 1000.0}] [expr {$capacitance / $span * 1e6}] $span]
}

# Clock wire RC fit
# The capacitance is the extracted one, and the resistance is scaled in secant steps until the mean
# stage delay is within 0.5 ps of the extracted. The fit ends below the extracted resistance, which
# holds the vias already, because estimate_parasitics adds its own via stack at each pin.
proc stage_error {corner resistance capacitance} {
    global target
    set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
    return [expr {[lindex [trunk_means $corner] 0] - $target($corner)}]
}
foreach corner $corners {
    lassign $extracted($corner) resistance capacitance
    set last_scale 1.0
    set last_error [stage_error $corner $resistance $capacitance]
    set scale 1.1
    set error [stage_error $corner [expr {$resistance * $scale}] $capacitance]
    for {set step 0} {abs($error) >= 0.0005 && $step < 8} {incr step} {
        set next [expr {$scale - $error * ($scale - $last_scale) / ($error - $last_error)}]
        set last_scale $scale
        set last_error $error
        set scale $next
        set error [stage_error $corner [expr {$resistance * $scale}] $capacitance]
    }
    if {abs($error) >= 0.0005} { error "clock wire RC fit at corner $corner ended [format %.4f $error] ns off" }
    report_stages "estimate, fitted clock RC" $corner
    puts [format "fitted clock RC for %s, corner %s: set_wire_rc -clock -corner %s -resistance %.4e -capacitance %.4e (%.3f of the extracted resistance)" \
        $trunk_layer $corner $corner [expr {$resistance * $scale}] $capacitance $scale]
}
