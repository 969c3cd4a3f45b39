# Antenna diodes on a routed database, one at each pin that check_antennas names

# One diode_2 lifts the side-area limit from 400 to about 2,770, and each further one adds only about
# 174, so repair_antennas, which sizes its diodes to the ratio, built clusters that detailed routing
# could not clear (3,736 diodes, 1,237 violations on closure-1). A pin that one diode does not cure
# is reported instead.
set diode_master sky130_fd_sc_hd__diode_2
set diode_cure 2770.0

# Worst violation of each pin in a check_antennas report, as "inst/pin" -> {net layer ratio required}
proc read_antenna_report {path} {
    set file [open $path]
    set result {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Net: (\S+)$} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin]} continue
        if {[regexp {^\s+Layer: (\S+)$} $line -> layer]} continue
        if {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-\d.]+)$} $line -> kind value]} {
            set ratio $value
            continue
        }
        if {[regexp {^\s+Required ratio:\s+([-\d.]+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?$} $line -> required what violated]} {
            if {$violated eq ""} continue
            if {$pin eq "" || $ratio eq ""} { close $file; error "antenna report $path: violation without a pin: $line" }
            if {![dict exists $result $pin] || $ratio / $required > [lindex [dict get $result $pin] 2] / [lindex [dict get $result $pin] 3]} {
                dict set result $pin [list $net $layer $ratio $required]
            }
            continue
        }
        close $file
        error "antenna report $path: unread line: $line"
    }
    close $file
    return $result
}

# An instance by the name that the report prints, with or without its escapes
proc find_report_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    return $inst
}

# Diodes go at the pin's own place, and legalization moves them to the nearest free site. Returns
# the count placed and the pins that one diode does not cure at the margin (in percent).
proc place_diodes {report margin prefix} {
    global diode_master diode_cure
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} { error "no master $diode_master" }
    set placed 0
    set uncured {}
    dict for {pin entry} [read_antenna_report $report] {
        lassign $entry net_name layer ratio required
        set slash [string last / $pin]
        set inst [find_report_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "antenna report names no instance for pin $pin" }
        set iterm [$inst findITerm [string map {\\ {}} [string range $pin [expr {$slash + 1}] end]]]
        if {$iterm eq "NULL"} { error "antenna report names no pin $pin" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "pin $pin has no net" }
        if {$ratio * (1 + $margin / 100.0) > $diode_cure} { lappend uncured [list $pin $layer $ratio $required] }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $master "${prefix}_[incr ::diode_serial]"]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr placed
    }
    return [list $placed $uncured]
}
set ::diode_serial 0
