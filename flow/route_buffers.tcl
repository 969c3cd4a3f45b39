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
# buffer, with the plan's loads moved to its output. Returns the number of buffers.
proc buffer_routes {db_file nets factors span master prefix files} {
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
        openroad -python -no_init -exit flow/route_buffers.py 2>@1]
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
            default { error "route_buffers: unparsed plan line '$line'" }
        }
    }
    close $file
    return $count
}
