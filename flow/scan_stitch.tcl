# Scan chains stitched by location
source flow/settings.tcl

read_db $build/6_global_place.odb
read_timing constraints/shift.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flip-flops by clock, as the shift mode's clocks reach them
set scan_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_cells [$inst getName] "" }
}
foreach {clock count} $scan_chains {
    foreach cell [get_cells -quiet [all_registers -clock $clock -cells]] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $scan_cells $name]} continue
        if {[dict get $scan_cells $name] ne ""} { error "$name is clocked by [dict get $scan_cells $name] and $clock" }
        dict set scan_cells $name $clock
    }
}
dict for {name clock} $scan_cells {
    if {$clock eq ""} { error "scan flip-flop $name is on none of the chain clocks" }
}

# Order by location along rows 50 um tall, west to east and back, so each chain stays compact
proc serpentine {names} {
    global block dbu
    set band [expr {50 * $dbu}]
    set keyed {}
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# A synchronizer's first stage is followed by its second stage, so a chain never ends on it and
# its output feeds nothing but the next flip-flop
proc second_stage {name} {
    global block
    set net [[[$block findInst $name] findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { return [[$iterm getInst] getName] }
    }
    error "synchronizer stage $name drives no flip-flop"
}

proc chain_order {names} {
    global sync_first_stage
    set follows {}
    foreach name $names {
        if {[string match "*${sync_first_stage}*" $name]} { dict set follows $name [second_stage $name] }
    }
    set placed {}
    set order {}
    foreach name [serpentine $names] {
        if {[dict exists $placed $name] || $name in [dict values $follows]} continue
        lappend order $name
        dict set placed $name 1
        while {[dict exists $follows $name]} {
            set name [dict get $follows $name]
            lappend order $name
            dict set placed $name 1
        }
    }
    if {[llength $order] != [llength $names]} { error "chain order lost flip-flops" }
    return $order
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Removes a net that drives nothing, then its driver if that drives nothing else, and so on back
proc drop_unused {net} {
    if {[llength [$net getBTerms]]} return
    set drivers [$net getITerms]
    foreach iterm $drivers {
        if {![$iterm isOutputSignal]} return
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        $iterm disconnect
        set busy 0
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
            if {[$other isOutputSignal]} { set busy 1 } else { lappend inputs [$other getNet] }
        }
        if {$busy} continue
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_unused $input }
    }
    odb::dbNet_destroy $net
}

# The flip-flop nearest a port, from the names given, leaving out synchronizer stages
proc nearest_to_port {port names} {
    global block
    set box [[$block findBTerm $port] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name $names {
        if {[string match "*${::sync_first_stage}*" $name] || [string match "*sync_q*" $name]} continue
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
    }
    if {$best eq ""} { error "no flip-flop for $port" }
    return $best
}

# Stitch. A chain's first and last flip-flops are on port paths (scan_in and scan_out), and the
# sign-off holds those registers within 500 ps of the mean clock arrival of the port registers. Cut
# from the location order, the core chains began and ended anywhere on the die, and two of them at
# update registers 0.87 ns late (record "Release 1.1, run rc-6"). On the clocks in
# scan_port_end_clocks each chain therefore starts at the flip-flop nearest its scan_in pin and
# ends at the one nearest its scan_out pin, in the front end beside the pins.
set enable [port_net $scan_enable]
set chain 0
set report [open $build/7_scan_chains.rpt w]
foreach {clock count} $scan_chains {
    set names [chain_order [dict keys [dict filter $scan_cells value $clock]]]
    set heads {}
    set tails {}
    if {$clock in $scan_port_end_clocks} {
        for {set piece 0} {$piece < $count} {incr piece} {
            set index [expr {$chain + $piece}]
            foreach {port list} [list scan_in\[$index\] heads scan_out\[$index\] tails] {
                set name [nearest_to_port $port $names]
                lappend $list $name
                set names [lsearch -all -inline -exact -not $names $name]
            }
        }
    }
    set total [llength $names]
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set end [expr {($piece + 1) * $total / $count}]
        while {$end < $total && [string match "*${sync_first_stage}*" [lindex $names $end-1]]} { incr end }
        set members [lrange $names $start $end-1]
        set start $end
        if {[llength $heads]} {
            set members [concat [list [lindex $heads $piece]] $members [list [lindex $tails $piece]]]
        }

        set previous [port_net scan_in\[$chain\]]
        foreach name $members {
            set inst [$block findInst $name]
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${name}_scan] }
            set previous [$q getNet]
        }

        # scan_out is tied low in the RTL, and that tie goes once the port moves to the chain
        set out [$block findBTerm scan_out\[$chain\]]
        set tie [$out getNet]
        $out connect $previous
        drop_unused $tie
        puts $report "chain $chain $clock [llength $members] [lindex $members 0] [lindex $members end]"
        incr chain
    }
}
close $report

write_db $build/7_scan_stitch.odb
