# Incremental routing on a routed database: unchanged cells are locked around legalization, and
# the wires of every net whose pins changed or moved are destroyed for the router
# Each net's pins and their cells' places, orientations and masters, to find the nets that an edit
# touched (a resized cell moves its pins without moving)
proc net_signatures {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}
proc destroy_touched {before} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    return $touched
}

# Corridors over the guides of every net that an edit touched, for guide_corridors
# (flow/route_buffers.tcl) to give back once incremental global routing has routed them. The
# antenna pass's diodes touch a thousand long nets at once, and global routing sent them round
# both SRAM rows under the congestion there: 255 nets ran more than 1 mm beyond their pins'
# box, against 51 before the pass, and u_err0/net23697 took 9.3 ns (run eco-detour-1).
proc keep_corridors {before} {
    set block [ord::get_db_block]
    set kept 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set boxes [guide_boxes [$block findNet $name]]
        if {![llength $boxes]} continue
        dict set ::route_corridors $name $boxes
        incr kept
    }
    return $kept
}

# Guides before a repair, for use_fallbacks: those of every net that the repair touched and of the
# named nets. Repair's nets and the nets with slew misses that fresh_routes routes again are routed
# by incremental global routing under the congestion at the SRAM rows, which sent 51 of them more
# than 1 mm beyond their pins' box (run eco-detour-1); net22127, from u_corr_odd's p0_rdata[8]
# across u_corr_even, went round the die with 1.337 pF, 8.8 ns on the round-1 input's worst path
# (run eco-detour-2).
set ::fallback_guides {}
proc keep_fallbacks {before {names {}}} {
    set block [ord::get_db_block]
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        lappend names $name
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set boxes [guide_boxes $net]
        if {[llength $boxes]} { dict set ::fallback_guides $name $boxes }
    }
    return [dict size $::fallback_guides]
}

# Each kept net that global routing has just sent more than 1 mm beyond its pins' box, and whose
# kept guides with its pins stay within 1 mm of that box, is routed in its kept guides
# (guide_corridors), unless it has a corridor already. Returns the number of such nets and forgets
# the kept guides.
proc use_fallbacks {} {
    set block [ord::get_db_block]
    set far [expr {1000 * [$block getDbUnitsPerMicron]}]
    set count 0
    dict for {name boxes} $::fallback_guides {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL" || [dict exists $::route_corridors $name]} continue
        if {[box_excess $net [guide_boxes $net]] <= $far} continue
        if {[box_excess $net $boxes] > $far} continue
        dict set ::route_corridors $name $boxes
        incr count
    }
    set ::fallback_guides {}
    return $count
}

# A net's guides as boxes, each once
proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set r [$guide getBox]
        set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
        if {$box ni $boxes} { lappend boxes $box }
    }
    return $boxes
}

# How far the half perimeter of a net's pins' box grows with the boxes added, in database units
proc box_excess {net boxes} {
    set pins [$net getTermBBox]
    set x0 [$pins xMin]; set y0 [$pins yMin]; set x1 [$pins xMax]; set y1 [$pins yMax]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) - ([$pins dx] + [$pins dy])}]
}

# Signal nets whose guides reach more than 1 mm beyond the box of their pins, for the log
proc detour_count {} {
    set block [ord::get_db_block]
    set far [expr {1000 * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[box_excess $net [guide_boxes $net]] > $far} { incr count }
    }
    return $count
}

proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend locked $inst; $inst setPlacementStatus LOCKED }
    }
    return $locked
}
proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Each placed instance's master, before an edit
proc inst_masters {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}
# Locks the placed instances that an edit left as they were, so that legalization moves only new and
# resized cells; returns them for unlock. Padded masters stay free: the legalizer keeps no padding
# round a locked cell, and diodes were legalized beside locked conb_1 and and2_0 cells, which
# check_placement then rejected (DPL-0011, closure-1).
proc lock_unchanged {masters} {
    global padded_masters
    set padded [lmap {master sites} $padded_masters { set master }]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] in $padded} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

# New and resized cells are legalized a site clear of their neighbours. A new cell that abutted an
# unchanged one took the access point of its pin (DRT-1231 at u_regs/couple[5] RESET_B in the first
# ECO round of the release candidate at 9cded6f).
proc pad_moving {} {
    global padded_masters
    set padded [dict keys $padded_masters]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] in $padded} continue
        dpl::set_padding_inst $inst 1 1
        incr count
    }
    return $count
}

# Violations in a detailed-routing report (-output_drc): their count and the nets that they name.
# A missing report, or one with a violation that names no net, is an error.
proc route_violations {report} {
    if {![file readable $report]} { error "no detailed-routing report $report" }
    set file [open $report]
    set count 0
    set nets {}
    set named 1
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type:} $line]} {
            if {!$named} { error "a violation in $report names no net" }
            incr count
            set named 0
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                set named 1
                if {$name ni $nets} { lappend nets $name }
            }
        }
    }
    close $file
    if {!$named} { error "a violation in $report names no net" }
    return [list $count $nets]
}

# A routed stage must end without routing violations: the flow stops here rather than write a
# database that the router itself reports as broken (release 1.0 kept 6 met1 shorts of net21856
# with u_err0's obstruction, run rc-3)
proc require_clean_route {report} {
    lassign [route_violations $report] count nets
    if {$count > 0} { error "$count routing violations remain in $report, on [join [lrange $nets 0 9] {, }]" }
    puts "routing report $report: no violation"
}

# The boxes of a detailed-routing report's violations, in database units
proc violation_boxes {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
        }
    }
    close $file
    return $boxes
}

# Signal nets whose global-route guides come within halo um of any of the boxes
proc nets_near {boxes halo} {
    set block [ord::get_db_block]
    set h [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set wide [lmap box $boxes { lassign $box x0 y0 x1 y1; list [expr {$x0 - $h}] [expr {$y0 - $h}] [expr {$x1 + $h}] [expr {$y1 + $h}] }]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            set r [$guide getBox]
            set hit 0
            foreach box $wide {
                lassign $box x0 y0 x1 y1
                if {[$r xMax] >= $x0 && [$r xMin] <= $x1 && [$r yMax] >= $y0 && [$r yMin] <= $y1} { set hit 1; break }
            }
            if {$hit} { lappend nets [$net getName]; break }
        }
    }
    return $nets
}

# Fresh global routes for the named nets. Incremental global routing keeps the guides of a net whose
# pins stay in their gcells, however the net was routed (record eco-route-1), so each net loses its
# loads and its wire for one incremental pass, which clears its route, and gets its loads back in a
# second, which routes it afresh. Returns the number of nets.
proc fresh_routes {names} {
    if {![llength $names]} { return 0 }
    set block [ord::get_db_block]
    set dropped {}
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name to route afresh" }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads { $iterm disconnect }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend dropped $net $loads
    }
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    foreach {net loads} $dropped {
        foreach iterm $loads { $iterm connect $net }
    }
    global_route -end_incremental -allow_congestion
    return [llength $names]
}

# Signal nets with a met1 or met2 guide more than margin um inside an SRAM, where both layers are
# obstructed: under congestion incremental global routing sends nets across a macro, and the router
# then shorts them to it (net21856 in run rc-3, three nets across u_err0 in run eco-route-1)
proc macro_crossing_nets {margin} {
    set block [ord::get_db_block]
    set m [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] + $m}] [expr {[$box yMin] + $m}] [expr {[$box xMax] - $m}] [expr {[$box yMax] - $m}]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {met1 met2}} continue
            set r [$guide getBox]
            set hit 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} { set hit 1; break }
            }
            if {$hit} { lappend nets [$net getName]; break }
        }
    }
    return $nets
}

# Detailed routing of an ECO. Nets whose guides cross an SRAM are first routed afresh. After a
# DRT-1231 the router cannot be run again in the same session (a second run kept the first one's
# violations through all its iterations), so the named cell is written to no_access and the stage
# stops; the Makefile runs the round again, and the cells listed there move with the new ones and
# have their nets routed afresh. Where the router ends with violations, the nets that they name are
# routed afresh and the signal nets whose guides pass within eco_route_halo um of them lose their
# wires, up to eco_route_retries times; violations left after that stop the stage.
proc route_eco {drc_report stage_log no_access} {
    global eco_route_retries eco_macro_margin route_min_access_points
    set crossing [macro_crossing_nets $eco_macro_margin]
    puts "ECO routing: [fresh_routes $crossing] nets with guides across an SRAM routed afresh ([join [lrange $crossing 0 9] {, }])"
    puts "ECO routing: [detour_count] nets with guides more than 1 mm beyond their pins"
    set report $drc_report
    for {set retry 0} {1} {incr retry} {
        if {[catch {detailed_route -output_drc $report -min_access_points $route_min_access_points -verbose 1} message]} {
            no_access_stop $message $stage_log $no_access
        }
        lassign [route_violations $report] count nets
        puts "ECO routing: $count violations in $report"
        if {$count == 0} return
        if {$retry >= $eco_route_retries} { require_clean_route $report }
        reroute_violations "ECO routing" $report $nets $retry
        set report "[file rootname $drc_report]_retry[expr {$retry + 1}].rpt"
    }
}

# Before a retry of detailed routing: the nets that the report's violations name are routed afresh,
# and the signal nets whose guides pass within eco_route_halo um of a violation (times the retry's
# number) lose their wires
proc reroute_violations {label report nets retry} {
    global eco_route_halo
    set block [ord::get_db_block]
    set near {}
    foreach name [nets_near [violation_boxes $report] [expr {$eco_route_halo * ($retry + 1)}]] {
        if {$name ni $nets} { lappend near $name }
    }
    fresh_routes $nets
    global_route -start_incremental
    foreach name $near { reroute_net [$block findNet $name] }
    global_route -end_incremental -allow_congestion
    puts "$label, retry [expr {$retry + 1}]: [llength $nets] nets routed afresh ([join [lrange $nets 0 9] {, }]), [llength $near] neighbours routed again"
}

# A net loses its wire, and the router routes it again inside its guides
proc reroute_net {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Signal nets with a pin over its slew limit in a report_check_types file
proc slow_nets {report} {
    set nets {}
    set section ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^max (\w+)} $line -> section]} continue
        if {$section ne "slew" || ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getName] ni $nets} { lappend nets [$net getName] }
    }
    close $file
    return $nets
}

proc no_access_stop {message stage_log no_access} {
    if {![string match *DRT-1231* $message]} { error $message }
    set file [open $stage_log]
    set pin ""
    foreach line [split [read $file] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $file
    if {$pin eq ""} { error "detailed routing stopped on DRT-1231, and $stage_log names no pin" }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { error "DRT-1231 names $pin, which is not in the design" }
    set file [open $no_access a]
    puts $file [[$iterm getInst] getName]
    close $file
    error "detailed routing stopped on DRT-1231 at $pin"
}

# Cells named by an earlier DRT-1231 move to the next row, where legalization places them a site
# clear of their neighbours, and their nets are routed afresh
proc free_no_access {names} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no cell $name to free" }
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        set core [$block getCoreArea]
        set step [expr {$y + 2 * $row_height <= [$core yMax] ? $row_height : -$row_height}]
        $inst setLocation $x [expr {$y + $step}]
        dpl::set_padding_inst $inst 1 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            # Reconnecting marks the net for incremental global routing
            $iterm disconnect
            $iterm connect $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    return [llength $names]
}
