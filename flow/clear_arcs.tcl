# Report of the paths from the sampled reset synchronizers through the registers' clear and preset
# arcs on a routed database, for the run record: func mode with OpenRCX parasitics, the worst setup
# slack at the slow corner and the worst hold slack at the fast corner from each synchronizer's
# output, once with the arcs traced (as func mode reads them) and once without, and the worst setup
# path with the arcs traced in full. A report, not a check: it fails only where it cannot run or
# finds no path.
source flow/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(CLEAR_OUT)

read_db $::env(CLEAR_DB)
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_corners ${out}_extracted
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {!$::sta_preset_clear_arcs_enabled} { error "func mode does not trace the clear and preset arcs" }

# Output pin of each sampled synchronizer's last flip-flop, found by its cell's name
set sources {}
foreach cell {u_rst_core_sampled u_rst_cfg_sampled} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $cell/sync_q* [$inst getName]]} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { error "$cell: [llength $found] cells named sync_q ($found)" }
    lappend sources $cell [get_pins [lindex $found 0]/Q]
}

# Worst slack and endpoint of the paths from a synchronizer's output
proc worst_from {pin corner min_max} {
    sta::redirect_string_begin
    report_checks -through $pin -corner $corner -path_delay $min_max -format end -digits 3
    set text [sta::redirect_string_end]
    # One endpoint for each path group; the least slack of them
    set worst ""
    foreach {- endpoint slack} [regexp -all -inline -line {^(\S+) \([^)]*\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
    }
    if {$worst ne ""} { return $worst }
    error "no path through [get_full_name $pin] at corner $corner ($min_max): $text"
}

set file [open $out.txt w]
puts $file "# Paths from the sampled reset synchronizers, func mode, OpenRCX parasitics ([file tail $::env(CLEAR_DB)])"
foreach traced {1 0} {
    set ::sta_preset_clear_arcs_enabled $traced
    foreach {cell q} $sources {
        foreach {corner min_max check} {slow max setup fast min hold} {
            lassign [worst_from $q $corner $min_max] slack endpoint
            if {$traced && $check eq "setup"} { set worst_setup($cell) $endpoint }
            puts $file [format "%-22s arcs %-10s %-5s at %-4s: %8.3f ns at %s" $cell \
                [expr {$traced ? "traced" : "not traced"}] $check $corner $slack $endpoint]
        }
    }
}
set ::sta_preset_clear_arcs_enabled 1
foreach {cell q} $sources {
    puts $file "\n# Worst setup path at the slow corner from $cell, arcs traced"
    set endpoint [get_pins -quiet $worst_setup($cell)]
    if {![llength $endpoint]} { set endpoint [get_ports $worst_setup($cell)] }
    sta::redirect_string_begin
    report_checks -through $q -to $endpoint -corner slow -path_delay max -fields {slew cap fanout} -digits 3
    puts $file [sta::redirect_string_end]
}
close $file
puts "clear arc report: $out.txt"
