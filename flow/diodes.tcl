# Antenna diodes on a routed database, one for each gate pin that a check_antennas report names.
#
# The rule that fails (sky130's side-area ratio on met1 to met4) allows 400 where the metal has no
# diffusion on it, and about 2,600 and more once it has: the PWL of ANTENNADIFFSIDEAREARATIO starts
# at 2,609 for 0.0225 um2 and adds about 400 for each further um2. So one diode_2 (0.4347 um2 of
# diffusion) beside the gate cures every pin up to about 2,770, and each further diode adds only
# about 174. repair_antennas sizes its diodes to the ratio, which on closure-1 put 3,736 of them on
# 842 nets, in clusters round the few pins at ten to twenty times the limit, and detailed routing
# then ended at 1,237 violations. Here each pin gets one diode at its own place, and a pin that one
# diode does not cure is reported and left to the next round's figures.
set diode_master sky130_fd_sc_hd__diode_2
set diode_cure 2770.0

# Violations in a check_antennas report: a dict from "inst/pin" to {net layer ratio required}, the
# worst violation of each pin. Fails on a line of a Pin or Net block that it does not read.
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

# Places one diode, named prefix_N, at each violating gate pin of the report, connected to the pin's net, at the
# pin's place (legalization moves it to the nearest free site). Returns {placed uncured}: the diodes
# placed, and the pins whose ratio one diode does not cure at the margin in percent.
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
