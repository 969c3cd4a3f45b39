# One ECO round on the routed database: with the parasitics that flow/extract.tcl wrote, slew,
# capacitance, setup and hold are repaired, antenna misses get diodes, and only the nets that the
# edits touched are routed again. A clean database passes through unchanged.
source flow/settings.tcl
source flow/back_end.tcl
set_thread_count $::env(THREADS)
set round $::env(ECO_ROUND)
set prefix $build/12_eco_$round
set stage_log $build/12_eco_$round.log
set no_access ${prefix}_no_access.txt
set free_cells {}
if {[info exists ::env(ECO_NO_ACCESS)]} {
    foreach name [split $::env(ECO_NO_ACCESS)] { if {$name ne ""} { lappend free_cells $name } }
}

read_db $::env(ECO_DB)
set ::clock_tree_built 1
# The SRAM views with each output's capacitance limit sram_cap_margin pF lower (flow/back_end.tcl),
# written by the round into its own files
if {[info exists ::env(ECO_CAP_MARGIN)] && $::env(ECO_CAP_MARGIN)} {
    foreach corner $corners {
        set file [open $sram_lib($corner)]
        set text [read $file]
        close $file
        set lowered 0
        set out ""
        set start 0
        foreach {match value} [regexp -all -inline -indices {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text] {
            set limit [string range $text {*}$value]
            append out [string range $text $start [expr {[lindex $value 0] - 1}]] [format %.6f [expr {$limit - $sram_cap_margin}]]
            set start [expr {[lindex $value 1] + 1}]
            incr lowered
        }
        append out [string range $text $start end]
        if {$lowered == 0} { error "eco: no max_capacitance in $sram_lib($corner)" }
        set sram_lib($corner) ${prefix}_sram_$corner.lib
        set file [open $sram_lib($corner) w]
        puts -nonewline $file $out
        close $file
        puts "ECO round $round: $lowered SRAM output limits lowered by $sram_cap_margin pF at corner $corner"
    }
}
read_timing constraints/func.sdc
# Scan enable stays free, as in placement, so that the shift paths get hold repair; test mode
# stays at 0 for timing repair and is free for design repair (reasons in flow/place.tcl)
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $eco_route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_dont_use $dont_use
set_dont_use $eco_dont_use
pad_masters
source flow/front_end.tcl
source flow/reroute.tcl
source flow/clock_eco.tcl
source flow/diodes.tcl
source flow/route_buffers.tcl
foreach corner $corners { read_flat_spef $corner $::env(ECO_SPEF)_$corner.spef }
require_annotation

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

# Diodes on the nets that still break the antenna rules, one at each pin that the check names
# (flow/diodes.tcl), then those nets get new guides and are routed again
proc antenna_passes {} {
    global eco_antenna_passes antenna_diodes antenna_margin eco_displacement round prefix stage_log no_access
    for {set pass 0} {$pass < $eco_antenna_passes} {incr pass} {
        set violations [check_antennas -report_file ${prefix}_antenna_$pass.rpt]
        puts "ECO round $round, antenna pass $pass: $violations nets"
        if {$violations == 0 || !$antenna_diodes} break
        global_route -start_incremental
        set before [net_signatures]
        set masters [inst_masters]
        lassign [place_diodes ${prefix}_antenna_$pass.rpt $antenna_margin ANTENNA_ECO_${round}_$pass] placed uncured
        puts "ECO round $round, antenna pass $pass: $placed diodes, [llength $uncured] pins that one diode does not cure"
        set locked [lock_unchanged $masters]
        pad_moving
        legalize -max_displacement $eco_displacement
        unlock $locked
        check_placement -verbose
        puts "ECO round $round, antenna pass $pass: [keep_corridors $before] nets keep their guides as corridors"
        puts "ECO round $round, antenna pass $pass: [destroy_touched $before] nets touched"
        global_route -end_incremental -allow_congestion
        puts "ECO round $round, antenna pass $pass: [guide_corridors] nets routed in corridors"
        route_eco ${prefix}_drc_antenna_$pass.rpt $stage_log $no_access
    }
}

# The round keeps the routed design and routes again only what it changes. A full reroute of the
# repaired design (run closure-1) sent the clock trunks round the SRAMs on other detours and took
# setup from -0.050 ns after repair to -2.908 ns. Here unchanged cells are locked at legalization,
# so that only new and resized cells move (locking before repair left resized cells overlapping,
# 431 of them, and DRT-0206), and only nets whose pins changed or moved lose their wires. The
# clock nets keep theirs unless a sink on them was resized.

# The last round only sizes cells up. Buffers that a round inserts are routed after its extraction,
# so no repair sees them, and the nets that new cells split can detour round the SRAM rows: a full
# third round ended at -3.257 ns against -2.608 ns, a sizing round at +0.053 ns (run eco-3).
set sizing_only [expr {[info exists ::env(ECO_SIZING)] && $::env(ECO_SIZING)}]

# The buffering round cuts the nets that miss their slew or capacitance limit along their routed
# wire (flow/route_buffers.py). Design repair buffers by a Steiner tree of the pins, which runs
# straight over an SRAM row where the route goes round it: in rc-6, three repair rounds left 637
# slew misses, worst 5.79 ns behind 3.7 mm of wire (record "Release 1.1, run rc-6").
set buffering [expr {[info exists ::env(ECO_BUFFER)] && $::env(ECO_BUFFER)}]
# The second buffering round (ECO_BUFFER_ROOT=1) comes after a sizing round has stepped up every
# driver that it could. A net still missing its limit with less wire than a span then hangs on a
# driver that has no larger size (12 nets in run eco-upsize-1: flops at _4, a222oi_1, nand4_4, an
# SRAM's dout1[8]), and gets one buffer at its driver.

lassign [summary "round $round, before"] worst misses
set violations [check_antennas -report_file ${prefix}_antenna_before.rpt]
puts "ECO round $round: $violations antenna nets on the routed input"

# Drivers of the nets that still miss a slew or capacitance limit, each stepped up to the next drive
# strength of its own cell family, up to eco_upsize_passes times. After the buffering round, most such
# nets are shorter than a buffering span but hang on a small cell: wire25130 (a clkbuf_1 from repair
# before routing) drove its routed net at 2.71 ns of slew in run eco-corridor-1. Drivers of clock
# nets, macros and don't-touch cells keep their size. Returns the number of cells resized.
proc upsize_drivers {report_file} {
    global eco_upsize_passes dont_use
    set resized 0
    for {set pass 0} {$pass < $eco_upsize_passes} {incr pass} {
        sta::redirect_file_begin $report_file
        report_check_types -max_slew -max_capacitance -violators
        sta::redirect_file_end
        set changed 0
        foreach name [electrical_nets $report_file -1e30] {
            set net [[ord::get_db_block] findNet $name]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [get_property [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]] clocks]]} continue
                if {![regexp {^(.*)_(\d+)$} $master -> family size]} continue
                set best ""
                # A family's sizes are the same function with the same pins (buf_2 to buf_16)
                foreach cell [get_lib_cells */${family}_*] {
                    set other [get_name $cell]
                    if {![regexp {^(.*)_(\d+)$} $other -> other_family other_size]} continue
                    if {$other_family ne $family || $other_size <= $size} continue
                    set barred 0
                    foreach pattern $dont_use { if {[string match $pattern $other]} { set barred 1 } }
                    if {$barred} continue
                    if {$best eq "" || $other_size < [lindex $best 1]} { set best [list $other $other_size] }
                }
                if {$best eq ""} continue
                puts "ECO upsizing: [$inst getName] $master -> [lindex $best 0]"
                replace_cell [$inst getName] [lindex $best 0]
                incr changed
            }
        }
        puts "ECO upsizing, pass $pass: $changed drivers stepped up"
        incr resized $changed
        if {$changed == 0} break
    }
    return $resized
}

# Worst setup slack at the slow corner from report_checks (a fresh search), with its endpoint
proc report_worst_setup {} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -format end -digits 4
    set text [sta::redirect_string_end]
    # One endpoint for each path group; the least slack of them
    set worst ""
    foreach {- endpoint slack} [regexp -all -inline -line {^(\S+) \([^)]*\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
    }
    if {$worst ne ""} { return $worst }
    if {[string match "*No paths found*" $text]} { return [list 1e30 none] }
    error "report_worst_setup: unread report_checks output: $text"
}

# The fence has placed the front end; new cells are now legalized next to their pins, inside it or
# out (repair_antennas legalizes its diodes itself and knows no fence)
release_front_end
global_route -start_incremental
set before [net_signatures]
set masters [inst_masters]

# Slow leaves stepped up, ahead of repair. Port registers keep their leaves: with leaves of their
# own from mids up to 600 um away (hang_port_registers), the routed branches put them 1.2 ns late
# (closure-1).
set clock_edits 0
if {!$sizing_only && !$buffering} { set clock_edits [upsize_slow_leaves $leaf_slew_limit] }

if {$buffering} {
    sta::redirect_file_begin ${prefix}_electrical_before.rpt
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set root_buffers [expr {[info exists ::env(ECO_BUFFER_ROOT)] && $::env(ECO_BUFFER_ROOT) ? 1 : 0}]
    set min_slack [expr {$root_buffers ? $route_buffer_slack_second : $route_buffer_slack}]
    set nets [electrical_nets ${prefix}_electrical_before.rpt $min_slack]
    set factors [antenna_factors ${prefix}_antenna_before.rpt]
    foreach name [dict keys $factors] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![slack_at_least $net $min_slack]} { dict unset factors $name }
    }
    set added [buffer_routes $::env(ECO_DB) $nets $factors $route_buffer_span $route_buffer_master ROUTE_BUFFER_$round \
        ${prefix}_buffer $root_buffers]
    puts "ECO round $round: [llength $nets] nets with slew or capacitance misses and [dict size $factors] antenna nets, $added buffers along their routes"
    set locked [lock_unchanged $masters]
    puts "ECO round $round: [free_no_access $free_cells] cells freed after DRT-1231, [pad_moving] cells padded"
    legalize -max_displacement $eco_displacement
    unlock $locked
    check_placement -verbose
    puts "ECO round $round: [keep_fallbacks $before] nets keep their guides as fallbacks"
    puts "ECO round $round: [destroy_touched $before] nets touched by buffering"
    global_route -end_incremental -allow_congestion
    puts "ECO round $round: [use_fallbacks] nets sent more than 1 mm beyond their pins go back to their old guides"
    puts "ECO round $round: [guide_corridors] nets routed in corridors over their old wire"
    route_eco ${prefix}_drc.rpt $stage_log $no_access
    antenna_passes
    puts "ECO round $round: [check_antennas -report_file ${prefix}_antenna.rpt] antenna nets after routing"
} elseif {$sizing_only} {
    if {$worst < 0 || $misses > 0} {
        if {$misses > 0} { puts "ECO round $round: [upsize_drivers ${prefix}_electrical_upsize.rpt] drivers stepped up" }
        # From report_checks: after replace_cell on eco-corridor-1's round-3 input, worst_slack read
        # -5.125 ns where report_checks found no path below -1 ns
        set setup [lindex [report_worst_setup] 0]
        puts "ECO round $round: setup $setup ns at the slow corner after upsizing"
        if {$setup < 0} {
            repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
                -skip_buffer_removal -skip_size_down
        }
        # Hold misses left by the rounds before (the buffering round's shorter wires make some paths
        # faster: u_regport/ack_toggle_q at -0.065 ns at ff in run eco-buffer-2) get delay buffers,
        # which stay local to their endpoints
        foreach corner $corners {
            if {[worst_slack -min -corner $corner] < 0} {
                repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
                break
            }
        }
        set locked [lock_unchanged $masters]
        puts "ECO round $round: [free_no_access $free_cells] cells freed after DRT-1231, [pad_moving] cells padded"
        legalize -max_displacement $eco_displacement
        unlock $locked
        check_placement -verbose
        summary "round $round, sized on the extracted parasitics"
        puts "ECO round $round: [keep_fallbacks $before] nets keep their guides as fallbacks"
        set touched [destroy_touched $before]
        puts "ECO round $round: $touched nets touched by sizing"
        global_route -end_incremental -allow_congestion
        puts "ECO round $round: [use_fallbacks] nets sent more than 1 mm beyond their pins go back to their old guides"
        puts "ECO round $round: [guide_corridors] nets routed in corridors over their old wire"
        # A round that changed nothing has nothing to route (the last sizing round of run eco-root-1)
        if {$touched > 0} { route_eco ${prefix}_drc.rpt $stage_log $no_access }
    }
    puts "ECO round $round: [check_antennas -report_file ${prefix}_antenna.rpt] antenna nets after routing"
} elseif {$worst < 0 || $misses > 0 || $violations > 0 || $clock_edits > 0} {
    repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
    set locked [lock_unchanged $masters]
    puts "ECO round $round: [free_no_access $free_cells] cells freed after DRT-1231, [pad_moving] cells padded"
    legalize -max_displacement $eco_displacement
    unlock $locked
    check_placement -verbose
    summary "round $round, repaired on the extracted parasitics"
    sta::redirect_file_begin ${prefix}_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set slow [slow_nets ${prefix}_electrical.rpt]
    puts "ECO round $round: [keep_fallbacks $before $slow] nets keep their guides as fallbacks"
    puts "ECO round $round: [destroy_touched $before] nets touched by repair"
    global_route -end_incremental -allow_congestion
    # Nets that still miss their slew limit get fresh global routes. Reconnecting a load, as the
    # round did up to run rc-3, left their guides as they were (record eco-route-1).
    puts "ECO round $round: [fresh_routes $slow] nets with slew misses routed afresh"
    puts "ECO round $round: [use_fallbacks] nets sent more than 1 mm beyond their pins go back to their old guides"
    puts "ECO round $round: [guide_corridors] nets routed in corridors over their old wire"
    route_eco ${prefix}_drc.rpt $stage_log $no_access

    antenna_passes
    puts "ECO round $round: [check_antennas -report_file ${prefix}_antenna.rpt] antenna nets after routing"
}
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
