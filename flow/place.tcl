# Detailed placement and placement repair at the slow and fast corners
source flow/settings.tcl

read_db $build/7_scan_stitch.odb
read_timing constraints/func.sdc

# Scan enable stays free here, unlike in sign-off's func mode, so that repair also sees the shift
# paths. Test mode stays at 0, as in func mode: both sign-off modes hold it constant, and shift
# mode holds every reset released, so the paths that test mode opens (the reset synchronizers'
# bypass, the clock gates' and SRAM selects' test inputs) are timed in no mode. Left free, with
# the clear arcs traced, they put each reset pin's 10 ns budget on every register behind its
# synchronizer: -2.121 ns after placement repair in run clear-place-1, where func mode read
# -0.566 ns on the same database. Design repair sees test mode free (repair_design_free in
# flow/settings.tcl), so that its net meets the slew and capacitance limits.
unset_case_analysis [get_ports $scan_enable]

source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Output registers beside their pins. Global placement put status[3]'s register in channel B, 1.3 mm
# from its north pin, and the 6.25 ns output budget then carried a wire routed round two SRAM rows
# (-1.767 ns before the sizing round in run eco-buffer-2). Beside the pin, that wire is on the
# register's input, which has the whole period. A register more than output_register_reach um from
# its pin moves to the pin's place inside the core, and legalization takes it from there. Chain
# ends stay with their logic, since scan_stitch.tcl has chosen them.
proc output_registers_to_pins {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {round(10 * $dbu)}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        if {[string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        set register ""
        for {set depth 0} {$depth < 10} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[$driver findITerm CLK] ne "NULL"} { set register $driver; break }
            if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$register eq "" || [$register isFixed] || [$register getGroup] ne "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        lassign [$register getLocation] rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $reach * $dbu} continue
        $register setLocation $x $y
        puts "output register [$register getName] moved [format %.0f [expr {(abs($rx - $x) + abs($ry - $y)) / double($dbu)}]] um to [$bterm getName]"
        incr moved
    }
    return $moved
}
puts "output registers moved to their pins: [output_registers_to_pins $output_register_reach]"

estimate_parasitics -placement
puts [format "before repair: setup %.3f ns, tns %.1f ns" [worst_slack -max] [total_negative_slack -max]]

# Port buffers and ties
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Slew, capacitance and fanout, then setup
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Setup repair leaves a few slew and capacitance misses (60 to 70 of each on the first netlists),
# which a second pass clears without losing slack
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin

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
mirror_by_name 8_place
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
