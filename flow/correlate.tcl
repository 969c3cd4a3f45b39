# Routed timing in the flow beside sign-off's: OpenRCX at the kit's maximum and minimum rules, func
# mode as sign-off reads it, the slack at sign-off's 20 worst setup and hold endpoints and the
# core_clk latency at its sinks, at the slow and fast corners. CORRELATE_SIGNOFF names a sign-off
# output folder; without it the flow's own figures are written alone.
source flow/settings.tcl
source flow/clock_latency.tcl
set_thread_count $::env(THREADS)
set out $::env(CORRELATE_OUT)
file mkdir $out

read_db $::env(CORRELATE_DB)
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_corners $out/extracted
# Port delays follow the mean arrival once parasitics are read
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

array set signoff_corner {slow ss_100C_1v60 fast ff_n40C_1v95}

# Worst slack at one endpoint and corner
proc endpoint_slack {name corner min_max} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { return "" }
    sta::redirect_string_begin
    report_checks -to $pin -corner $corner -path_delay $min_max -format end -digits 4
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return ""
}

set report [open $out/correlation.txt w]
foreach corner $corners {
    puts $report [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

    # core_clk latency at register and SRAM clock pins
    set flow_latency {}
    foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet -hierarchical */clk0]] {
        foreach {clock at latency} [clock_latencies $pin rise] {
            if {$clock eq "core_clk" && $at eq $corner} { dict set flow_latency [get_full_name $pin] $latency }
        }
    }

    if {![info exists ::env(CORRELATE_SIGNOFF)]} continue
    set tsv $::env(CORRELATE_SIGNOFF)/timing/func/$signoff_corner($corner)/sta.tsv
    set rows {}
    set stream [open $tsv]
    while {[gets $stream line] >= 0} { lappend rows [split $line "\t"] }
    close $stream

    # Sign-off's 20 worst setup and hold endpoints of register paths
    foreach {min_max check} {max setup min hold} {
        set worst {}
        foreach row $rows {
            if {[lindex $row 0] eq "slack" && [lindex $row 1] eq $min_max && [lindex $row 2] eq $check} {
                lappend worst [list [lindex $row 5] [lindex $row 4]]
            }
        }
        set worst [lrange [lsort -real -index 1 $worst] 0 19]
        if {[llength $worst] < 20} { error "$tsv: only [llength $worst] $check endpoints" }
        set largest 0.0
        foreach item $worst {
            lassign $item name signoff_slack
            set flow_slack [endpoint_slack $name $corner $min_max]
            if {$flow_slack eq ""} { error "no $check path to $name in the flow" }
            set difference [expr {$flow_slack - $signoff_slack}]
            set largest [expr {max($largest, abs($difference))}]
            puts $report [format "  %s %-60s sign-off %8.4f flow %8.4f difference %7.4f" $check $name $signoff_slack $flow_slack $difference]
        }
        puts $report [format "corner %s: %s at sign-off's 20 worst endpoints, largest difference %.4f ns" $corner $check $largest]
    }

    # core_clk latency at the sinks that sign-off lists
    set count 0
    set sum_signoff 0.0
    set sum_flow 0.0
    set max_signoff 0.0
    set max_flow 0.0
    foreach row $rows {
        if {[lindex $row 0] ne "sink" || [lindex $row 1] ne "core_clk"} continue
        set name [lindex $row 2]
        if {![dict exists $flow_latency $name]} continue
        set signoff_latency [lindex $row 3]
        set latency [dict get $flow_latency $name]
        incr count
        set sum_signoff [expr {$sum_signoff + $signoff_latency}]
        set sum_flow [expr {$sum_flow + $latency}]
        set max_signoff [expr {max($max_signoff, $signoff_latency)}]
        set max_flow [expr {max($max_flow, $latency)}]
    }
    if {$count == 0} { error "$tsv: no core_clk sink matched" }
    puts $report [format "corner %s: core_clk latency at %d sinks, mean %.3f against %.3f ns (%+.1f%%), latest %.3f against %.3f ns (%+.1f%%)" \
        $corner $count [expr {$sum_flow / $count}] [expr {$sum_signoff / $count}] \
        [expr {100.0 * ($sum_flow - $sum_signoff) / $sum_signoff}] $max_flow $max_signoff \
        [expr {100.0 * ($max_flow - $max_signoff) / $max_signoff}]]
}
close $report
puts [exec cat $out/correlation.txt]
