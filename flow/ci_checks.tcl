# Constraints and supplies of the placed design in one mode (MODE), for CI
source flow/settings.tcl

set mode $::env(MODE)
read_db $build/7_scan_stitch.odb
read_timing constraints/$mode.sdc
set block [ord::get_db_block]
set failures 0

# Unconstrained endpoints, unclocked registers, loops and missing port delays
sta::redirect_string_begin
check_setup -verbose
set found [string trim [sta::redirect_string_end]]
if {$found ne ""} {
    puts $found
    puts "FAIL $mode: check_setup"
    incr failures
}

# Supplies: every supply pin on its net, and each net a connected grid with pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr failures
        }
    }
}

# Cells are not on their rails until detailed placement, so the grid is checked as a floorplan here.
# A macro's supply pins count as reached when the net's straps drop vias inside its outline.
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        puts "FAIL supply: $net_name: $message"
        incr failures
    }
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set landed 0
        foreach via $vias {
            lassign $via x1 y1 x2 y2
            if {$x1 >= [$outline xMin] && $x2 <= [$outline xMax] && $y1 >= [$outline yMin] && $y2 <= [$outline yMax]} { incr landed }
        }
        if {!$landed} {
            puts "FAIL supply: no $net_name via lands on [$inst getName]"
            incr failures
        }
    }
}

if {$failures} { error "$failures check(s) failed in $mode mode" }
puts "ci checks passed in $mode mode"
