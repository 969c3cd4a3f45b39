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

# Detailed routing of an ECO, again after each DRT-1231. That error names an unchanged cell beside a
# new one whose pin has lost its access point (u_regs/couple[5] RESET_B in the release run's first
# round). The cell's nets then lose their wires, so that the router takes its pins up afresh.
proc route_again {drc_report stage_log} {
    set block [ord::get_db_block]
    set done {}
    for {set attempt 0} {$attempt < 12} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} return
        if {![string match *DRT-1231* $message]} { error $message }
        set file [open $stage_log]
        set pin ""
        foreach line [split [read $file] \n] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $file
        if {$pin eq ""} { error "detailed routing stopped on DRT-1231, and $stage_log names no pin" }
        if {$pin in $done} { error "DRT-1231 again on $pin after its nets were routed afresh" }
        lappend done $pin
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "DRT-1231 names $pin, which is not in the design" }
        set nets {}
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend nets [$net getName]
        }
        puts "detailed routing stopped on DRT-1231 at $pin; nets routed afresh: $nets"
    }
    error "detailed routing stopped on DRT-1231 at 12 pins"
}
