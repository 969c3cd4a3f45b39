# Detailed placement and placement repair at the slow and fast corners
source flow/settings.tcl

read_db $build/7_scan_stitch.odb
read_timing constraints/func.sdc

# Scan enable and test mode stay free here, unlike in sign-off's func mode, so that repair also
# sees the scan paths
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
puts [format "before repair: setup %.3f ns, tns %.1f ns" [worst_slack -max] [total_negative_slack -max]]

# Port buffers and ties
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Slew, capacitance and fanout, then setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Setup repair leaves a few slew and capacitance misses (60 to 70 of each on the first netlists),
# which a second pass clears without losing slack
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Cells that repair added inside the front-end fence join it, or legalization would push them out
set block [ord::get_db_block]
set region [$block findRegion front_end]
set group [$block findGroup front_end]
set fence [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $inst
        incr joined
    }
}
puts "repair cells joining the front-end fence: $joined"

# Legalization
pad_masters
legalize
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
sta::redirect_file_begin $build/8_place.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
sta::redirect_file_end

write_db $build/8_place.odb
