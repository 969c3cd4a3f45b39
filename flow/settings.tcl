# Marlin-SLE physical flow settings

set top marlin_sle
set build $::env(BUILD)

# Kit views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# Run-time copy of the SRAM's LEF with an antenna gate area on each input pin, which the kit's LEF
# leaves out: without it check_antennas sees no gate behind the pins and repairs nothing there
set sram_lef $build/lib/$sram_master.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Timing corners
# The SRAM has a typical view only. Each corner reads a run-time copy of it under its own library
# name and without the 0.04 ns pin slew limit, which stops repair (RSZ-0090). The SDC's limit holds.
set corners {slow fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lib(slow) $build/lib/${sram_master}_slow.lib
set sram_lib(fast) $build/lib/${sram_master}_fast.lib

# Extraction as sign-off's: the kit's maximum rules at the slow corner and its minimum rules at the
# fast corner, and each via layer's cut resistance in ohm. The platform's technology LEF gives via3
# and via4 far less (0.38 and 0.006 ohm).
set rcx_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Cells that placement and repair must not add
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__edf*
}

# Cells that the ECO rounds' repair must not add either. The rounds repair on extracted parasitics,
# where a net that repair creates has no estimate (EST-0027) and is sized for its pins alone, so
# its repeater came out a clkbuf_1 (wire25053 in rc-7 to rc-10, 0.919 pF once routed). clkbuf_1 is
# buf_1 to within 0.1 ps, so both go, and buf_2 is the smallest repeater (record eco-repeaters-1).
set eco_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_*}

# Supplies
set power_net VDD
set ground_net VSS

# Routing layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_top_layer met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Floorplan
# The outline is fixed since the RTL freeze, in um. It is what 45% utilization at 3:2 gave for the
# frozen netlist: standard cells after scan insertion plus the SRAMs, over the core less the part of
# the PLL keep-out inside it.
set die_area {0.0 0.0 3149.16 2102.56}
set core_area {10.12 10.88 3139.04 2091.68}
set utilization 0.45
set aspect_ratio 1.5
set site unithd
set pll_keepout 350.0

# SRAM array
# Columns c1..c3 are counted from the east: a strip of rows for port 1's right-edge pins, then
# 40 um between c3 and c2 and 60 um between c2 and c1. The front end's fence ends 60 um west of c1:
# with 30 um, global routing overflowed in that gap and at channel B's mouth beside it on every
# placement (209 on closure-1, 143 at the release attempt), and with 60 um and u_unwrap out of the
# fence it ended at 88, spread over the die (run gap-1).
# Row R3 is flush with the south edge of the core, the north band above R1 is 140 um tall, and
# what is left between R3 and R1 is shared by channel B and channel A in the plan's 319:300.
set east_strip 41.0
set column_gaps {c2 40.0 c1 60.0}
set front_gap 60.0
set north_band 140.0
set channel_share {B 319.0 A 300.0}
set macro_table {
    u_hist_even c1 R3 MX
    u_hist_odd  c2 R3 MX
    u_err0      c1 R2 MX
    u_corr_even c2 R2 R0
    u_corr_odd  c3 R2 R0
    u_err1      c1 R1 R0
    u_base_even c2 R1 MX
    u_base_odd  c3 R1 MX
}
set macro_halo 2.0
set row_min_width 20.0

# Front-end fence and core reach
# Every core-clocked cell must lie within core_reach um (Manhattan) of the core clock pin, which
# keeps the tree's insertion under its cap. The reach is 3,600 um. The front end is fenced from
# front_fence_west um inside the core's west edge to its east side, on the core's south edge, and as
# tall as that reach allows. u_unwrap, whose outputs go to the update in the channels, stays out of
# the fence: with it, the fence held 61.3% of its area in cells against the placer's 0.55 target
# (GPL-0302, closure-1), and without it 55.8% (run gap-1). A taller fence spread the front end and
# overflowed global routing (run fence-2); u_unwrap out of the fence with the 30 um gap put its
# cells in the gap (3,898 overflows, run unwrap-1).
# No placement blockage holds other logic within the reach: global placement counts every blockage
# in the core as fixed area inside the fence, which then never converged. The clock tree check
# reads the result.
set front_units {u_lane0_fifo u_lane1_fifo u_lane2_fifo u_lane3_fifo u_deskew u_demod u_cordic}
set front_fence_west 20.0
set core_reach 3600.0

# The core tree reaches gated registers within tree_reach um of trunk from the pin: 3.30 ns less
# 0.70 ns of pin and port and 1.45 ns of local levels, at about 0.31 ns per mm of trunk. Cells that
# global placement puts beyond it move inside.
set tree_reach 3700.0
set tree_reach_margin 30.0

# Pin groups; their edges and spans come from floorplan_geometry
set pin_groups {
    lanes      {lane*_clk lane*_rst_n lane*_data*}
    dac        {dac_data* dac_valid}
    north      {cfg_* sweep_trig status*}
    core_clock {core_clk core_rst_n}
    scan       {scan_en test_mode scan_in* scan_out*}
}
set lane_span {250.0 700.0}
set core_clock_pin_width 60.0

# Power grid
set rail_width 0.48
set strap4 {width 1.6 pitch 27.14 offset 13.57}
set strap5 {width 1.6 pitch 27.2 offset 13.6}
set supply_pin_length 10.0

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Global placement
set place_density 0.55

# Detailed placement: output registers farther than this (um) from their pins move beside them
set output_register_reach 300

# Scan: chains 0..7 on core_clk, then one for each lane clock and one for cfg_clk
set scan_chains {
    core_clk 8 lane0_clk 1 lane1_clk 1 lane2_clk 1 lane3_clk 1 cfg_clk 1
}
set scan_enable scan_en
set sync_first_stage meta_q
# Clocks whose chains start and end at the flip-flops nearest their scan pins (flow/scan_stitch.tcl)
set scan_port_end_clocks {core_clk}

# Legalization padding in sites, left and right. conb_1 and and2_0 each broke npc.2 beside a
# neighbour (and2_0 with buf_1 on its left three times in run signoff-1), so every legalization pads
# them.
set padded_masters {
    sky130_fd_sc_hd__conb_1 {1 1}
    sky130_fd_sc_hd__and2_0 {1 0}
}
proc pad_masters {} {
    global padded_masters
    foreach {master sites} $padded_masters {
        set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
    }
}

# Mirroring in a session of its own. optimize_mirroring visits the nets in the order of their
# addresses in memory and keeps the first of two equal gains. In a long session that order, and
# with it the result, changed with the thread count and with the length of the scripts sourced
# (run repeat-1). A session that only reads the database repeats exactly, and the orientations that
# it chose are set here by name.
proc mirror_by_name {stage} {
    global build
    set block [ord::get_db_block]
    write_db $build/${stage}_legal.odb
    exec env MIRROR_STAGE=$stage [info nameofexecutable] -no_init -exit -threads 1 flow/mirror.tcl >@ stdout 2>@ stderr
    set mirrored [open $build/${stage}_mirrored.txt]
    while {[gets $mirrored line] >= 0} {
        lassign $line name orient x y
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    close $mirrored
}

# Legalization with the padded masters kept row_end_clearance sites from the ends of their rows.
# With a padded conb_1 seven sites from a row's start and hold buffers at the lane pins, outside the
# core, detailed_placement crashed in its padding check (signal 11 in PlacementDRC::checkPadding,
# every time, on one placement of the release attempt).
set row_end_clearance 20
proc legalize {args} {
    global padded_masters row_end_clearance
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set clearance [expr {$row_end_clearance * $site_width}]
    set masters [dict keys $padded_masters]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach span [dict get $rows [$box yMin]] {
            lassign $span start end
            if {[$box xMin] < $start || [$box xMax] > $end} continue
            set shift 0
            if {[$box xMin] - $clearance < $start} { set shift [expr {$start + $clearance - [$box xMin]}] }
            if {[$box xMax] + $clearance > $end} { set shift [expr {$end - $clearance - [$box xMax]}] }
            if {$shift} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $shift}] $y
            }
            break
        }
    }
    detailed_placement {*}$args
}

# Placement repair
set setup_margin 0.0
set slew_margin 10
set cap_margin 10

# Design repair with test_mode free. Both sign-off modes hold test_mode constant, and the stages
# hold it at 0 for timing repair (reason in flow/place.tcl), but the sign-off judges the slew and
# capacitance of its net whatever the case analysis, and repair_design passes over a net that case
# analysis holds constant: in run rc-18 the clock gates' SCE pins were left at up to 80.73 ns
# against 0.75 ns at ss. Free, the net is repaired like any other; the limits apply to every pin.
proc repair_design_free {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# The scan twin of a flip-flop master, or "" for any other cell
proc scan_twin {master} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master -> prefix rest]} {
        return ${prefix}s$rest
    }
    return ""
}

# Floorplan geometry from the core box, in um: SRAM places, the front-end fence, the keep-out and
# the pin spans. Macro corners snap to the site and row grid.
proc floorplan_geometry {die core site_width row_height macro_width macro_height} {
    global east_strip column_gaps front_gap north_band channel_share macro_table
    global pll_keepout front_fence_west lane_span core_clock_pin_width core_reach
    lassign $die die_llx die_lly die_urx die_ury
    lassign $core llx lly urx ury

    # Columns from the east, each snapped down to the site grid so that no gap shrinks
    set east [expr {$urx - $east_strip}]
    foreach {column gap} [list c3 0.0 c2 [dict get $column_gaps c2] c1 [dict get $column_gaps c1]] {
        set left [expr {$east - $gap - $macro_width}]
        set x($column) [expr {$llx + floor(($left - $llx) / $site_width + 1e-9) * $site_width}]
        set east $x($column)
    }

    # Rows: R3 on the core's south edge, R1 under the north band, R2 between them
    set y(R3) $lly
    set y(R1) [expr {$ury - $north_band - $macro_height}]
    set y(R1) [expr {$lly + floor(($y(R1) - $lly) / $row_height) * $row_height}]
    set channels [expr {$y(R1) - $lly - 2 * $macro_height}]
    set share_b [expr {[dict get $channel_share B] / ([dict get $channel_share B] + [dict get $channel_share A])}]
    set y(R2) [expr {$lly + $macro_height + $channels * $share_b}]
    set y(R2) [expr {$lly + round(($y(R2) - $lly) / $row_height) * $row_height}]

    set macros {}
    foreach {name column row orient} $macro_table {
        dict set macros $name [list $x($column) $y($row) $orient]
    }

    set front_east [expr {$x(c1) - $front_gap}]
    set keepout [list [expr {$die_urx - $pll_keepout}] $die_lly $die_urx [expr {$die_lly + $pll_keepout}]]
    set keepout_west [lindex $keepout 0]
    set clock_x [expr {$keepout_west - $core_clock_pin_width / 2}]

    # Fence and blockages from the reach, on the row grid
    set fence_west [expr {$llx + $front_fence_west}]
    set fence_top [expr {$die_lly + $core_reach - ($clock_x - $fence_west)}]
    set fence_top [expr {$lly + floor(($fence_top - $lly) / $row_height) * $row_height}]
    set fence [list $fence_west $lly $front_east $fence_top]

    set spans [dict create \
        lanes [list west {*}$lane_span] \
        dac [list east [expr {$y(R2) + $macro_height}] $y(R1)] \
        north [list north $x(c2) [expr {$x(c3) + $macro_width}]] \
        core_clock [list south [expr {$keepout_west - $core_clock_pin_width}] $keepout_west] \
        scan [list south $llx $front_east]]
    return [dict create macros $macros fence $fence keepout $keepout spans $spans]
}

# floorplan_geometry for the design in the database
proc design_geometry {} {
    global sram_master
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set site [[lindex [$block getRows] 0] getSite]
    set sram [[ord::get_db] findMaster $sram_master]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    return [floorplan_geometry \
        [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
        [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \
        [expr {[$site getWidth] / $dbu}] [expr {[$site getHeight] / $dbu}] \
        [expr {[$sram getWidth] / $dbu}] [expr {[$sram getHeight] / $dbu}]]
}

# Reads both corners' Liberty and the constraints of one mode
proc read_timing {sdc} {
    global corners corner_lib sram_lib
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        read_liberty -corner $corner $sram_lib($corner)
    }
    read_sdc $sdc
}

# The netlist's names hold '/' (u_err0/net23583). A database read from a DEF (flow/clock_route.tcl)
# has no module instances, write_spef declares '/' as the divider, and read_spef then looks for an
# instance u_err0 and finds no net: on rc-12's last ECO input 60,930 drivers were left without
# parasitics (the ECO, timing and clock checks read such nets as bare pins), and a 1.26 pF net that
# sign-off timed at -6.07 ns read +3.37 ns there.
# The files declare '|' instead, which no name holds, so that '/' is part of each flat name; the
# session reads them with '|' as its own divider and goes back to '/' for the SDC's names.
proc flat_divider {file} {
    set handle [open $file r+]
    set offset 0
    for {set line 0} {$line < 30 && [gets $handle text] >= 0} {incr line} {
        if {[string match "*DIVIDER *" $text]} {
            if {[string trim [string range $text 9 end]] ni {/ |}} { error "$file: divider [string range $text 9 end]" }
            seek $handle $offset
            puts -nonewline $handle "*DIVIDER |"
            close $handle
            return
        }
        set offset [tell $handle]
    }
    close $handle
    error "$file: no *DIVIDER line in its header"
}

# Reads one corner's SPEF (corner "" in a session with one corner)
proc read_flat_spef {corner file} {
    flat_divider $file
    set_hierarchy_separator |
    set code [catch {read_spef {*}[expr {$corner eq "" ? "" : "-corner $corner"}] $file} result]
    set_hierarchy_separator /
    if {$code} { error $result }
    puts "parasitics: $file read"
}

# Fails if a routed net with loads has no parasitics once every corner is read. Tie cells' constant
# nets carry no timing, the history banks' unused second read port drives no load, and a net with
# no wire yet (the offsets pass routes only the tree's nets) has nothing to extract.
proc require_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "require_annotation: no count in report_parasitic_annotation: [string range $text 0 200]"
    }
    set missing {}
    set unrouted 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
        if {[regexp {/(HI|LO)$} $line]} continue
        if {[set pin [get_pins -quiet $line]] ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[set bterm [[ord::get_db_block] findBTerm $line]] ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "require_annotation: unparsed line '$line'"
        }
        if {$net eq "NULL"} continue
        if {[$net getWire] eq "NULL"} { incr unrouted; continue }
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        if {$loads} { lappend missing $line }
    }
    puts "parasitics: $count drivers without parasitics, $unrouted of them on nets without wire, [llength $missing] on routed nets with loads"
    if {[llength $missing]} {
        error "require_annotation: [llength $missing] drivers of routed nets with loads have no parasitics: [lrange $missing 0 19]"
    }
}

# Supply connections of every cell, the SRAMs' vccd1 and vssd1 among them. The rules live in the
# database, and a database read from a DEF (flow/clock_route.tcl) has none, so that global_connect
# then ties nothing added later: in rc-12 the ECO's buffers and every filler were left unpowered.
proc supply_rules {} {
    global power_net ground_net
    add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
    add_global_connection -net $power_net -pin_pattern {^VPB$}
    add_global_connection -net $power_net -pin_pattern {^vccd1$}
    add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $ground_net -pin_pattern {^VNB$}
    add_global_connection -net $ground_net -pin_pattern {^vssd1$}
}
