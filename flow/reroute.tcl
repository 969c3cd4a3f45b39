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

# Nets that still miss their slew limit after repair, read from a report_check_types file, are
# routed again from new guides. Repair sees a net by its Steiner tree, so a net that the router
# took on a long detour keeps its miss however it is buffered (a buf_4 with two loads at 5.44 ns on
# 0.87 pF, closure-1). Reconnecting a load marks the net for incremental global routing.
proc reroute_slow_nets {report} {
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
        dict set nets [$net getName] $net
    }
    close $file
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $nets]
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

# Detailed routing of an ECO. After a DRT-1231 the router cannot be run again in the same session
# (a second run kept the first one's violations through all its iterations), so the named cell is
# written to no_access and the stage stops; the Makefile runs the round again, and the cells listed
# there move with the new ones and have their nets routed afresh.
proc route_eco {drc_report stage_log no_access} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} return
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
