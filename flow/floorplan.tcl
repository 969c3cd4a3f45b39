# Floorplan: outline, PLL keep-out, SRAM array and pins
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# Area after scan insertion
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline, fixed
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/make_tracks.tcl

set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach {name box expected} [list die $die_box $die_area core $core_box $core_area] {
    set got [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    foreach a $got b $expected {
        if {abs($a - $b) > 0.001} { error "$name came out as $got, not $expected" }
    }
}
set geometry [design_geometry]

# PLL keep-out, closed to cells and to wires on every routing layer
set keepout [dict get $geometry keepout]
create_blockage -region $keepout
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
}

# SRAM array
foreach {name spot} [dict get $geometry macros] {
    lassign $spot x y orient
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [regexp "(^|\[/.\])$name\[/.\]u_macro\$" [$inst getName]]} {
            lappend matches [$inst getName]
        }
    }
    if {[llength $matches] != 1} { error "SRAM $name: expected one $sram_master, found [llength $matches]" }
    place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "[$inst getName] is not in the SRAM table"
    }
}

# Rows around the SRAMs and the keep-out
# cut_rows sees macros only, so rows are shortened at the keep-out here first.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set sites [expr {($x1 - $origin_x) / $spacing}]
    set fields [list [$row getName] [$row getSite] $origin_x $origin_y [$row getOrient] [$row getDirection] $sites $spacing]
    odb::dbRow_destroy $row
    if {$sites > 0} { odb::dbRow_create $block {*}$fields }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
set spans [dict get $geometry spans]
set sides {west left east right north top south bottom}
set assigned {}
foreach {group patterns} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "pin group $group matches no port" }
    lassign [dict get $spans $group] side from to
    set_io_pin_constraint -pin_names [lsort -dictionary $names] \
        -region [dict get $sides $side]:[format %.2f $from]-[format %.2f $to]
    lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $assigned} { error "port [$bterm getName] is in no pin group" }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# Report
set report [open $build/2_floorplan.rpt w]
lassign $die_area die_x1 die_y1 die_x2 die_y2
lassign $core_area core_x1 core_y1 core_x2 core_y2
set keepout_in_core [expr {max(0, $core_x2 - ($die_x2 - $pll_keepout)) * max(0, ($die_y1 + $pll_keepout) - $core_y1)}]
set core_free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_in_core}]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
    [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
puts $report [format "cells after scan %.0f um2, SRAMs %.0f um2, keep-out in core %.0f um2" $cell_area $sram_area $keepout_in_core]
puts $report [format "utilization %.2f%%" [expr {100 * ($cell_area + $sram_area) / $core_free}]]
dict for {name spot} [dict get $geometry macros] {
    lassign $spot x y orient
    puts $report [format "macro %s at %.2f %.2f %s" $name $x $y $orient]
}
puts $report "fence [lmap value [dict get $geometry fence] { format %.2f $value }]"
close $report

write_db $build/2_floorplan.odb
