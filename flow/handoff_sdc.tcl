# Constraints of one mode (MODE) for the chip team: the mode's SDC as read on the final layout,
# with each port budget tied to the register pin that at_mean_arrival chose
source flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)

read_db $build/final.odb
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
}

# Both corners' parasitics, so that the chosen registers sit nearest the mean arrival at each
read_flat_spef slow $build/handoff/${top}_max.spef
read_flat_spef fast $build/handoff/${top}_min.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $build/handoff/${top}_$mode.sdc
write_sdc -no_timestamp $written

# The SRAM derates name the run-time copies' libraries, a line for each corner. The hand-off names
# the cell in any library, so the two corners' lines become one.
set file [open $written]
set text [read $file]
close $file
regsub -all "get_lib_cells \\{\[^/\}\]+/$sram_master\\}" $text "get_lib_cells {*/$sram_master}" text
set lines [list "# $top, $mode mode, written by flow/handoff_sdc.tcl from the final database"]
foreach line [split [string trimright $text \n] \n] {
    if {[string match "set_timing_derate *" $line] && $line in $lines} continue
    lappend lines $line
}
# write_sdc leaves out the timer's variables, and without this one the sampled resets' paths
# through the registers' clear pins go untimed
if {$::sta_preset_clear_arcs_enabled} {
    lappend lines "set sta_preset_clear_arcs_enabled 1"
}
set file [open $written w]
puts $file [join $lines \n]
close $file
