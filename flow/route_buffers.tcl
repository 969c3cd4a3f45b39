# Buffers along the routed wire of the nets that miss their slew or capacitance limit, for the ECO
# stage's buffering round (flow/route_buffers.py plans the places, this file makes the edits)

# Signal nets with a pin over its slew limit or a driver over its capacitance limit, in a
# report_check_types file, whose driver's worst setup slack is at least min_slack ns
proc electrical_nets {report min_slack} {
    set nets {}
    set section ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^max (\w+)} $line -> section]} continue
        if {$section ni {slew capacitance}} continue
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getName] in $nets || ![slack_at_least $net $min_slack]} continue
        lappend nets [$net getName]
    }
    close $file
    return $nets
}

# Whether the worst setup slack through a net's driver is at least min_slack ns
proc slack_at_least {net min_slack} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { error "route_buffers: no timing pin for [[$iterm getInst] getName]" }
        set slack [get_property $pin slack_max]
        return [expr {$slack eq "INF" || $slack >= $min_slack}]
    }
    return 1
}

# Nets of an antenna report whose worst ratio exceeds its limit, each with that factor, for
# the planner (flow/diodes.tcl reads the report)
proc antenna_factors {report} {
    set factors {}
    dict for {pin entry} [read_antenna_report $report] {
        lassign $entry net layer ratio required
        if {$required <= 0} continue
        set factor [expr {$ratio / $required}]
        if {![dict exists $factors $net] || $factor > [dict get $factors $net]} { dict set factors $net $factor }
    }
    return $factors
}

# Runs the planner on the database file that this session read (unchanged so far) and makes the
# plan's edits (nets with antenna factors get shorter pieces), naming new cells from prefix and writing the net list and plan to files_nets.txt and
# files_plan.txt: a buffer of the given master at each place, driven by the net or by an earlier
# buffer, with the plan's loads moved to its output. With root_buffers, a named net that needs no
# cut gets one buffer at its driver. Returns the number of buffers.
proc buffer_routes {db_file nets factors span master prefix files {root_buffers 0}} {
    set names_file ${files}_nets.txt
    set plan_file ${files}_plan.txt
    # By database name, so that a net on both lists is named once, with its antenna factor
    set requests {}
    foreach name $nets { dict set requests $name "" }
    dict for {name factor} $factors {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "route_buffers: no net $name in the antenna report" }
        dict set requests [$net getName] [format %.3f $factor]
    }
    set file [open $names_file w]
    dict for {name factor} $requests { puts $file [string trim "$name $factor"] }
    close $file
    puts [exec env BUFFER_DB=$db_file BUFFER_NETS=$names_file BUFFER_PLAN=$plan_file BUFFER_SPAN=$span \
        BUFFER_ROOT=$root_buffers openroad -python -no_init -exit flow/route_buffers.py 2>@1]
    if {![file exists $plan_file]} { error "route_buffers: no plan $plan_file" }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "route_buffers: no master $master" }
    set count 0
    set file [open $plan_file]
    while {[gets $file line] >= 0} {
        set words [split $line]
        switch [lindex $words 0] {
            net {
                set net [$block findNet [lindex $words 1]]
                if {$net eq "NULL"} { error "route_buffers: no net in '$line'" }
                set outputs [dict create root $net]
            }
            buffer {
                lassign $words - number owner x y
                if {![dict exists $outputs $owner]} { error "route_buffers: no driver for '$line'" }
                set name ${prefix}_$count
                set inst [odb::dbInst_create $block $cell $name]
                set out [odb::dbNet_create $block ${name}_net]
                [$inst findITerm A] connect [dict get $outputs $owner]
                [$inst findITerm X] connect $out
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus PLACED
                dict set outputs $number $out
                incr count
            }
            load {
                lassign $words - number instance pin
                set inst [$block findInst $instance]
                if {$inst eq "NULL"} { error "route_buffers: no instance in '$line'" }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || ![dict exists $outputs $number]} { error "route_buffers: cannot read '$line'" }
                $iterm disconnect
                $iterm connect [dict get $outputs $number]
            }
            wire {
                lassign $words - number x0 y0 x1 y1
                if {![dict exists $outputs $number]} { error "route_buffers: no piece for '$line'" }
                set box {}
                foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
                dict lappend ::route_corridors [[dict get $outputs $number] getName] $box
            }
            default { error "route_buffers: unparsed plan line '$line'" }
        }
    }
    close $file
    return $count
}

# Route corridors of the buffered pieces. Incremental global routing routes each new piece afresh,
# and under the congestion at the SRAM rows it sent pieces of 450 um round both rows with 5 mm of
# wire (ROUTE_BUFFER_2_453_net in run rc-7, 915 fF behind the worst setup path). The old wire had
# found a way there: each piece that has no wire yet gets guides on every signal layer over its
# part of the old wire and over its pins, each widened by route_corridor_halo um and taken out to
# the global-routing cells, in place of the guides that global routing gave it. On met1 and met2,
# which an SRAM blocks, the guides stop eco_macro_margin um inside the macro, so that route_eco does
# not take the net for one routed across it. Returns the number of nets given corridors.
set ::route_corridors {}
proc guide_corridors {} {
    global route_corridor_halo eco_macro_margin signal_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[llength $xs] < 2 || [llength $ys] < 2} { error "guide_corridors: no global-routing grid" }
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    set halo [expr {round($route_corridor_halo * $dbu)}]
    set m [expr {round($eco_macro_margin * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        lappend macros [list [expr {[$b xMin] + $m}] [expr {[$b yMin] + $m}] [expr {[$b xMax] - $m}] [expr {[$b yMax] - $m}]]
    }
    set tech [[ord::get_db] getTech]
    set layers {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq [lindex $signal_layers 0]} { set inside 1 }
        if {$inside && [$layer getType] eq "ROUTING"} { lappend layers $layer }
        if {[$layer getName] eq [lindex $signal_layers end]} break
    }
    set count 0
    dict for {name boxes} $::route_corridors {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "guide_corridors: no net $name" }
        if {[$net getWire] ne "NULL"} continue
        # Each pin, and a path from it to the nearest point of the old wire: legalization may have
        # moved a buffer off it, and a diode or a resized cell may stand beside it
        set wire $boxes
        foreach iterm [$net getITerms] {
            set b [$iterm getBBox]
            lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            set px [expr {([$b xMin] + [$b xMax]) / 2}]
            set py [expr {([$b yMin] + [$b yMax]) / 2}]
            set best ""
            foreach box $wire {
                lassign $box x0 y0 x1 y1
                set qx [expr {min(max($px, $x0), $x1)}]
                set qy [expr {min(max($py, $y0), $y1)}]
                set d [expr {abs($qx - $px) + abs($qy - $py)}]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $qx $qy] }
            }
            if {$best eq "" || [lindex $best 0] == 0} continue
            lassign $best - qx qy
            lappend boxes [list [expr {min($px, $qx)}] $py [expr {max($px, $qx)}] $py] \
                [list $qx [expr {min($py, $qy)}] $qx [expr {max($py, $qy)}]]
        }
        set cells {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lappend cells [list [grid_floor $xs [expr {$x0 - $halo}]] [grid_floor $ys [expr {$y0 - $halo}]] \
                [grid_ceil $xs [expr {$x1 + $halo}]] [grid_ceil $ys [expr {$y1 + $halo}]]]
        }
        $net clearGuides
        foreach layer $layers {
            set blocked [expr {[$layer getName] in {met1 met2}}]
            foreach cell $cells {
                set pieces [list $cell]
                if {$blocked} { foreach macro $macros { set pieces [box_minus $pieces $macro] } }
                foreach piece $pieces {
                    lassign $piece x0 y0 x1 y1
                    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
                }
            }
        }
        # Pin access as global routing gives it: the cell with the pin on the layer below, joined to
        # the first signal layer
        set first [lindex $layers 0]
        set below [$first getLowerLayer]
        if {$below ne "NULL"} { set below [$below getLowerLayer] }
        foreach iterm [$net getITerms] {
            set b [$iterm getBBox]
            set cx [expr {([$b xMin] + [$b xMax]) / 2}]
            set cy [expr {([$b yMin] + [$b yMax]) / 2}]
            set cell [odb::new_Rect [grid_floor $xs $cx] [grid_floor $ys $cy] [grid_above $xs $cx] [grid_above $ys $cy]]
            if {$below ne "NULL" && [$below getType] eq "ROUTING"} {
                set guide [odb::dbGuide_create $net $below $first $cell 0]
                $guide setIsConnectedToTerm 1
            }
        }
        incr count
    }
    return $count
}

# The grid line at or below value, and at or above it, in a sorted list of lines
proc grid_floor {lines value} {
    set best [lindex $lines 0]
    foreach line $lines { if {$line <= $value} { set best $line } else break }
    return $best
}
proc grid_above {lines value} {
    foreach line $lines { if {$line > $value} { return $line } }
    return [lindex $lines end]
}
proc grid_ceil {lines value} {
    foreach line $lines { if {$line >= $value} { return $line } }
    return [lindex $lines end]
}

# Boxes {x0 y0 x1 y1} less one box: each box that overlaps it leaves up to four strips round it
proc box_minus {boxes cut} {
    lassign $cut c0 d0 c1 d1
    set out {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $c0 || $x0 >= $c1 || $y1 <= $d0 || $y0 >= $d1} { lappend out $box; continue }
        if {$x0 < $c0} { lappend out [list $x0 $y0 $c0 $y1] }
        if {$x1 > $c1} { lappend out [list $c1 $y0 $x1 $y1] }
        set l [expr {max($x0, $c0)}]
        set r [expr {min($x1, $c1)}]
        if {$y0 < $d0} { lappend out [list $l $y0 $r $d0] }
        if {$y1 > $d1} { lappend out [list $l $d1 $r $y1] }
    }
    return $out
}
