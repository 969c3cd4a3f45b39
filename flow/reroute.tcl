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
