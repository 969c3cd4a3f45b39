# Clock trees, then setup and hold repair at the slow and fast corners
source flow/settings.tcl
source flow/back_end.tcl
set_thread_count $::env(THREADS)

read_db $build/8_place.odb
read_timing constraints/func.sdc

# Scan enable stays free, as in placement, so that the shift paths get hold repair; test mode
# stays at 0 for timing repair and is free for design repair (reasons in flow/place.tcl)
unset_case_analysis [get_ports $scan_enable]

source flow/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
pad_masters

source flow/front_end.tcl

# One clkbuf_16 at a point in um, between two nets, kept out of repair
proc clock_buffer {name x y input output {master clkbuf_16}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set_dont_touch [get_cells $name]
    return $inst
}

# A new clock net. Its name ends in _net, so that no net takes the name of a cell, which a Verilog
# netlist cannot hold.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Clock buffer chain of a given length between two nets, for balancing
proc delay_stages {prefix count x y input output {master clkbuf_16}} {
    set net $input
    for {set stage 0} {$stage < $count} {incr stage} {
        set next [expr {$stage == $count - 1 ? $output : [clock_net ${prefix}_$stage]}]
        clock_buffer ${prefix}_$stage [expr {$x + 12.0 * $stage}] $y $net $next $master
        set net $next
    }
}

# Core tree, built by script below the pin:
#   port    clkbuf_16s in parallel beside the pin, each driving up to port_fanout trunks
#   trunk   clkinv_16 stages about trunk_stage um apart along the channels, an even count
#   points  a clock inverter for a group of mids, or of ungated leaves, placed at their centre
#   mids    a clock inverter at the centre of a group of gate clones
#   clones  a clone of a clock gate for up to gated_leaf_size of its registers
#   leaves  a clock inverter for up to leaf_size ungated registers and SRAM clock pins
# A gated register sees three local levels (point, mid, clone) and an ungated sink two (point, leaf),
# both an even count of inversions below an even trunk. The ungated points are balanced up to the
# gated ones by stages ahead of them. Levels are clustered by recursive bisection of their sinks'
# places, and points never group sinks across an SRAM row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [design_geometry]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set macro_x {}
foreach name {u_hist_even u_hist_odd u_corr_odd} { lappend macro_x [lindex [dict get $geometry macros $name] 0] }
lassign $macro_x c1_x c2_x c3_x
set r3_top [expr {[lindex [dict get $geometry macros u_hist_even] 1] + $sram_height}]
set r2_bottom [lindex [dict get $geometry macros u_err0] 1]
set r2_top [expr {$r2_bottom + $sram_height}]
set r1_bottom [lindex [dict get $geometry macros u_err1] 1]
set r1_top [expr {$r1_bottom + $sram_height}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# Channel centres, and the gaps between columns that join them
set channel_y [dict create B [expr {($r3_top + $r2_bottom) / 2}] A [expr {($r2_top + $r1_bottom) / 2}] \
    N [expr {($r1_top + $core_top) / 2}]]
set gap_x [list [expr {$c1_x + $sram_width + ($c2_x - $c1_x - $sram_width) / 2}] \
    [expr {$c2_x + $sram_width + ($c3_x - $c2_x - $sram_width) / 2}]]
set front_x [expr {[lindex [dict get $geometry fence] 2] + ($c1_x - [lindex [dict get $geometry fence] 2]) / 2}]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]

# Region of a point: the front end west of column c1, the slot east of row R3 beside the pin, else
# the channel, the band of an SRAM row (its column gaps and the east strip) or the north band. A
# point that groups sinks on both sides of a row sends its net over the SRAMs, where met3 and met4
# have no capacity.
proc region_of {x y} {
    global c1_x c2_x sram_width r2_bottom r2_top r1_bottom r1_top r3_top
    if {$x < $c1_x} { return F }
    if {$y < $r3_top && $x > $c2_x + $sram_width} { return S }
    if {$y < $r2_bottom} { return B }
    if {$y < $r2_top} { return R2 }
    if {$y < $r1_bottom} { return A }
    if {$y < $r1_top} { return R1 }
    return N
}

# Place of an iterm in um: the instance's origin, or the pin's centre on a macro
proc iterm_place {iterm} {
    global dbu
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Recursive bisection of {item x y} triples into groups of at most size items and at most extent
# um across, split across the wider side: at a multiple of size while the count binds, else at
# the median
proc bisect {items size extent} {
    set count [llength $items]
    if {$count <= 1} { return [list $items] }
    set xs {}
    set ys {}
    foreach item $items { lappend xs [lindex $item 1]; lappend ys [lindex $item 2] }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && max($width, $height) <= $extent} { return [list $items] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set groups [expr {($count + $size - 1) / $size}]
    set split [expr {(($groups + 1) / 2) * $size}]
    if {$count <= $size || $split >= $count} { set split [expr {$count / 2}] }
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $size $extent] \
        [bisect [lrange $sorted $split end] $size $extent]]
}

# Bisection within each region
proc bisect_by_region {items size extent} {
    set by_region [dict create]
    foreach item $items { dict lappend by_region [region_of [lindex $item 1] [lindex $item 2]] $item }
    set groups {}
    dict for {region members} $by_region { lappend groups {*}[bisect $members $size $extent] }
    return $groups
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group { set sum_x [expr {$sum_x + [lindex $item 1]}]; set sum_y [expr {$sum_y + [lindex $item 2]}] }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# A clock cell of a given master at a point in um, driving a new net; returns its input iterm
proc tree_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [expr {[string match clkinv_* $master] ? "Y" : "X"}]
    [$inst findITerm $output] connect [clock_net $name]
    return [$inst findITerm A]
}
proc output_net {input} {
    set inst [$input getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    return [$output getNet]
}

# Sinks come off the pin's net: clock gates, SRAM clock pins and ungated registers
set port_net [$block findNet core_clk]
set gates {}
set plain {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend plain [list $iterm {*}[iterm_place $iterm]]
    }
}

# Ungated leaves, a clock inverter for up to leaf_size registers or SRAM clock pins
set leaf_inputs {}
set leaf_count 0
foreach group [bisect $plain $leaf_size $leaf_extent] {
    lassign [group_centre $group] x y
    set input [tree_cell $leaf_master core_leaf_$leaf_count $x $y]
    set net [output_net $input]
    foreach item $group { [lindex $item 0] connect $net }
    lappend leaf_inputs [list $input $x $y]
    incr leaf_count
}

# Buffer tree by recursive bisection for the loads of a signal net, given as {iterm x y}: a
# buffer for up to enable_tree_size loads within enable_tree_extent um at the first level, the
# extent doubling at each level above, until up to enable_tree_size inputs hang on the root net.
# The first two levels do not group loads across an SRAM row. Returns the number of buffers.
proc signal_tree {prefix root loads} {
    global enable_tree_size enable_tree_extent enable_tree_masters
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set extent $enable_tree_extent
    set count 0
    for {set level 0} {[llength $loads] > $enable_tree_size} {incr level} {
        if {$level < 2} {
            set groups [bisect_by_region $loads $enable_tree_size $extent]
        } else {
            set groups [bisect $loads $enable_tree_size $extent]
        }
        set master [lindex $enable_tree_masters [expr {min($level, [llength $enable_tree_masters] - 1)}]]
        set next {}
        foreach group $groups {
            if {[llength $group] == 1} { lappend next [lindex $group 0]; continue }
            lassign [group_centre $group] x y
            set name ${prefix}_$count
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm X] connect $net
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            lappend next [list [$inst findITerm A] $x $y]
            incr count
        }
        if {[llength $next] >= [llength $loads]} { set loads $next; break }
        set loads $next
        set extent [expr {2 * $extent}]
    }
    foreach item $loads {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $root
    }
    return $count
}

# Gate clones. Each gate's enable and the test input of every gate then reach the clones through a
# buffer tree like the clock's. Left to design repair, u_gate_update's enable ran through a chain of
# ten buffers across the die, 4.1 ns of the path from the sampled core reset that missed setup by
# 0.557 ns at ss in run rc-18.
set clone_inputs {}
set clone_count 0
set test_loads {}
set enable_buffers 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test [[$gate findITerm SCE] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[iterm_place $iterm]]
            $iterm disconnect
        }
    }
    set groups [bisect $sinks $gated_leaf_size $leaf_extent]
    set index 0
    set enable_loads {}
    foreach group $groups {
        lassign [group_centre $group] x y
        if {$index == 0} {
            set clone $gate
            set net $gated
            $net setSigType CLOCK
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
            [$clone findITerm GATE] connect $enable
            [$clone findITerm SCE] connect $test
            set net [clock_net [$gated getName]_clone_$index]
            [$clone findITerm GCLK] connect $net
            incr clone_count
        }
        $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $clone setPlacementStatus PLACED
        foreach item $group { [lindex $item 0] connect $net }
        lappend clone_inputs [list [$clone findITerm CLK] $x $y]
        lappend enable_loads [list [$clone findITerm GATE] $x $y]
        dict lappend test_loads [$test getName] [list [$clone findITerm SCE] $x $y]
        incr index
    }
    incr enable_buffers [signal_tree [$gate getName]_enable $enable $enable_loads]
}
# The test inputs of the clones of all gates on one net share a tree
set test_buffers 0
set test_index 0
dict for {name loads} $test_loads {
    incr test_buffers [signal_tree clock_gate_test_$test_index [$block findNet $name] $loads]
    incr test_index
}
puts "core leaves: $leaf_count inverters, [llength $gates] clock gates with $clone_count clones"
puts "clock gate inputs: $enable_buffers enable tree buffers, $test_buffers test tree buffers"

# Mids and distribution points
proc tree_level {prefix master groups} {
    set outputs {}
    set count 0
    foreach group $groups {
        lassign [group_centre $group] x y
        set input [tree_cell $master ${prefix}_$count $x $y]
        set net [output_net $input]
        foreach item $group { [lindex $item 0] connect $net }
        lappend outputs [list $input $x $y]
        incr count
    }
    puts "core $prefix: $count cells"
    return $outputs
}
set mids [tree_level core_mid $mid_master [bisect $clone_inputs $mid_size $mid_extent]]
set points {}
foreach point [tree_level core_point $point_master [bisect_by_region $mids $point_size $point_extent]] {
    lappend points [list {*}$point gated]
}
foreach point [tree_level core_leafpoint $point_master [bisect_by_region $leaf_inputs $leaf_point_size $point_extent]] {
    lappend points [list {*}$point ungated]
}

# Trunk path from the pin to a point: north to channel B, then along it to the point, to the front
# end's edge, or to the c2 to c3 gap, which takes every trunk to channel A, the SRAM row R1 and the
# north band. Points in the slot east of row R3 are reached directly.
proc trunk_path {x y} {
    global pin_x pin_y channel_y gap_x front_x r3_top c2_x sram_width
    set path [list [list $pin_x $pin_y] [list $pin_x [dict get $channel_y B]]]
    set region [region_of $x $y]
    if {$region in {A R1 N}} {
        set channel [expr {$region eq "N" ? "N" : "A"}]
        set gap [lindex $gap_x 1]
        lappend path [list $gap [dict get $channel_y B]] [list $gap [dict get $channel_y $channel]] \
            [list $x [dict get $channel_y $channel]]
    } elseif {$region eq "S"} {
        set path [list [list $pin_x $pin_y] [list $pin_x $y]]
    } elseif {$region eq "F"} {
        lappend path [list $front_x [dict get $channel_y B]] [list $front_x $y]
    } else {
        lappend path [list $x [dict get $channel_y B]]
    }
    lappend path [list $x $y]
    return $path
}

# Point at a distance along a path
proc along_path {path distance} {
    for {set index 1} {$index < [llength $path]} {incr index} {
        lassign [lindex $path [expr {$index - 1}]] x1 y1
        lassign [lindex $path $index] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length || $index == [llength $path] - 1} {
            set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# Horizontal and vertical run of a path in um
proc path_runs {path} {
    set horizontal 0.0
    set vertical 0.0
    for {set index 1} {$index < [llength $path]} {incr index} {
        lassign [lindex $path [expr {$index - 1}]] x1 y1
        lassign [lindex $path $index] x2 y2
        set horizontal [expr {$horizontal + abs($x2 - $x1)}]
        set vertical [expr {$vertical + abs($y2 - $y1)}]
    }
    return [list $horizontal $vertical]
}

# Planned arrival at ss with the late derate: pin and port, the trunk by its runs on met3 and met4,
# and the local levels of the point's kind
proc planned_arrival {path kind} {
    global port_delay trunk_cost local_delay
    lassign [path_runs $path] horizontal vertical
    return [expr {$port_delay + ([dict get $trunk_cost met3] * $horizontal + [dict get $trunk_cost met4] * $vertical) / 1000.0 \
        + [dict get $local_delay $kind]}]
}

# Trunks: nearby points of a region share one, which ends at their centre. Port
# buffers in parallel at the pin each drive the first stages of up to port_fanout trunks, and each
# trunk has an even count of stages.
set groups {}
foreach point $points { lappend groups [list $point {*}[lrange $point 1 2]] }
set ordered {}
foreach group [bisect_by_region $groups $trunk_share $trunk_share_extent] {
    lassign [group_centre $group] x y
    lappend ordered [list [lmap item $group { lindex $item 0 }] $x $y [region_of $x $y]]
}
set ordered [lsort -index 3 [lsort -real -index 1 $ordered]]
set trunk_count 0
set trunk_index 0
set planned {}
set trunk_nets {}
foreach trunk $ordered {
    lassign $trunk members centre_x centre_y region
    if {$trunk_index % $port_fanout == 0} {
        set port_index [expr {$trunk_index / $port_fanout}]
        set port_input [tree_cell clkbuf_16 core_port_$port_index [expr {$pin_x - 6.0 - 12.0 * $port_index}] $pin_y]
        $port_input connect $port_net
        set port_out [output_net $port_input]
    }
    set path [trunk_path $centre_x $centre_y]
    lassign [path_runs $path] horizontal vertical
    set length [expr {$horizontal + $vertical}]
    set stages [expr {max(2, int(ceil($length / $trunk_stage)))}]
    if {$stages % 2} { incr stages }
    set net $port_out
    for {set stage 0} {$stage < $stages} {incr stage} {
        set spot [along_path $path [expr {$length * $stage / double($stages)}]]
        if {$stage == 0} { set spot [list [expr {[lindex $spot 0] - 12.0 * ($trunk_index / 2)}] [expr {[lindex $spot 1] + 8.0 + 6.0 * ($trunk_index % 2)}]] }
        set input [tree_cell clkinv_16 core_trunk_${trunk_index}_$stage {*}$spot]
        $input connect $net
        set net [output_net $input]
        lappend trunk_nets [$net getName]
        incr trunk_count
    }
    foreach point $members {
        lassign $point point_input point_x point_y kind
        $point_input connect $net
        set branch [concat $path [list [list $point_x $centre_y] [list $point_x $point_y]]]
        set name [[$point_input getInst] getName]
        dict set planned $name [planned_arrival $branch $kind]
        puts [format "core trunk %d to %s at %.0f %.0f (%s, %s): %.0f um across, %.0f um up, %d stages, planned %.3f ns" \
            $trunk_index $name $point_x $point_y $region $kind {*}[path_runs $branch] $stages [dict get $planned $name]]
    }
    incr trunk_index
}
puts "core trunk: $trunk_count stages on $trunk_index trunks for [llength $points] points, [expr {$port_index + 1}] port buffers"
set fp [open $build/9_cts_trunk_nets.txt w]
puts $fp [join $trunk_nets \n]
close $fp

# A clkbuf_16 at each lane and cfg clock port, whose net then takes the tree
set port_trees {}
foreach port {lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk} {
    set net [$block findNet $port]
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 12 * $dbu) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
    set root [clock_net ${port}_root]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    clock_buffer ${port}_port $x $y $net $root
    lappend port_trees [$root getName]
}

# Leaf trees below the taps and the gates, and the lane and register port trees
# Tree nets get no non-default rule here, because repair_timing after the tree can stop on one
# (ODB-0445). Wider clock wires are set before routing.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis \
    -clk_nets $port_trees \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
    -balance_levels \
    -dont_use_dummy_load \
    -apply_ndr none

# TritonCTS hangs a few sinks straight on a net that drives leaf buffers: lane3_clk's
# u_lane3_fifo/word_q[13] hung on a level-3 net with 13 leaf buffers and 631 um of wire, and its
# clock pin slewed 184 ps at typical against the sign-off's 150 (record "Release 1.1, run rc-6").
# Each such register moves to the nearest leaf buffer on its net, a buffer that drives registers.
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]
        && ![string match *__clkbuf_* [$master getName]] && ![string match *dlclkp* [$master getName]]}]
}
proc sinks_to_leaves {nets} {
    set block [ord::get_db_block]
    set moved 0
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[register_clock_pin $iterm]} { lappend registers $iterm; continue }
            if {![string match *__clkbuf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend pending [$output getName]
            foreach child [$output getITerms] {
                if {[register_clock_pin $child]} { lappend leaves $inst; break }
            }
        }
        if {![llength $registers] || ![llength $leaves]} continue
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach leaf $leaves {
                lassign [$leaf getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
            }
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            puts "clock sink [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
            incr moved
        }
    }
    return $moved
}
puts "clock sinks moved from inner nets to leaves: [sinks_to_leaves $port_trees]"

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

join_front_end
legalize
estimate_parasitics -placement

# Sinks below a net of the core tree: register and SRAM clock pins. A clock gate's CLK pin is a
# through pin, and its gated net is followed.
proc tree_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_} $master]} {
                lappend pending [output_net $iterm]
            } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Slow-corner latency range below each distribution point
set sink_pins {}
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -quiet -hierarchical */clk0] \
        [get_pins -quiet -hierarchical */clk1]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
    dict set sink_pins $iterm $pin
}

# Second pass: each leaf driver's offset at the slow corner, the first pass's tree nets routed and
# extracted against their placement estimate (flow/clock_route.tcl). Routed tree nets load 1.6 to
# 2.1 times their estimate, and unevenly (run groute-4).
set offsets {}
if {[info exists ::env(CLOCK_OFFSETS)]} {
    set file [open $::env(CLOCK_OFFSETS)]
    while {[gets $file line] >= 0} {
        lassign $line corner driver offset
        if {$corner eq "slow"} { dict set offsets $driver $offset }
    }
    close $file
    if {![dict size $offsets]} { error "no slow-corner offsets in $::env(CLOCK_OFFSETS)" }
    puts "leaf drivers with a routed-tree offset: [dict size $offsets]"
}
proc sink_arrival {iterm} {
    global sink_pins offsets
    set arrival [get_property [dict get $sink_pins $iterm] arrival_max_rise]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $offsets [$driver getName]]} {
        set arrival [expr {$arrival + [dict get $offsets [$driver getName]]}]
    }
    return $arrival
}

proc point_latencies {} {
    global points sink_pins
    set result {}
    foreach point $points {
        set input [lindex $point 0]
        set values {}
        foreach iterm [tree_sinks [output_net $input]] {
            if {![dict exists $sink_pins $iterm]} continue
            lappend values [sink_arrival $iterm]
        }
        dict set result [[$input getInst] getName] [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $result
}
proc latest_below {input} {
    global sink_pins
    set latest 0.0
    foreach iterm [tree_sinks [output_net $input]] {
        if {![dict exists $sink_pins $iterm]} continue
        set latest [expr {max($latest, [sink_arrival $iterm])}]
    }
    return $latest
}
proc report_points {label} {
    global planned
    dict for {name range} [point_latencies] {
        lassign $range low high count
        puts [format "%s %-18s %5d sinks, planned %.3f ns, measured %.3f to %.3f ns" $label $name $count \
            [dict get $planned $name] $low $high]
    }
}
report_points "built"

# Balancing at the slow corner. A driver whose latest sink lags the target by one of its level's
# stages or more gets as many stages ahead of its input as fit the gap, in up to balance_passes
# passes a level. The target is the latest point's latest sink as built.
set balance_count 0
proc balance_stages {label drivers master stage_delay target} {
    global balance_count balance_passes
    for {set pass 0} {$pass < $balance_passes} {incr pass} {
        set inserted 0
        foreach driver $drivers {
            lassign $driver input x y
            set stages [expr {int(floor(($target - [latest_below $input]) / $stage_delay))}]
            if {$stages <= 0} continue
            set feed [$input getNet]
            $input disconnect
            set net [clock_net core_balance_$balance_count]
            delay_stages core_balance_$balance_count $stages [expr {$x + 15.0}] [expr {$y + 10.0}] $feed $net $master
            $input connect $net
            incr balance_count
            incr inserted $stages
        }
        puts [format "%s balance pass %d, target %.3f ns: %d %s stages" $label $pass $target $inserted $master]
        if {!$inserted} break
        join_front_end
        legalize
        estimate_parasitics -placement
    }
}

# Early drivers step down one drive strength a pass, and step back where that overshoots the
# target or slew their loads past leaf_slew_limit. The tree builder leaves clock cells dont_touch,
# which swapMaster refuses (ODB-0368).
proc sink_slew {input} {
    set slew 0.0
    foreach iterm [[output_net $input] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}
proc step_down {label drivers masters target step} {
    global drive_passes leaf_slew_limit
    set resized 0
    set settled {}
    for {set pass 0} {$pass < $drive_passes} {incr pass} {
        set stepped {}
        foreach driver $drivers {
            set input [lindex $driver 0]
            set inst [$input getInst]
            if {[dict exists $settled [$inst getName]]} continue
            set index [lsearch $masters [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]]
            if {$index < 0 || $index == [llength $masters] - 1} continue
            if {$target - [latest_below $input] < $step} continue
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $masters [expr {$index + 1}]]]
            lappend stepped [list $inst [lindex $masters $index]]
        }
        if {![llength $stepped]} break
        estimate_parasitics -placement
        set undone 0
        foreach item $stepped {
            lassign $item inst master
            set input [$inst findITerm A]
            if {[latest_below $input] > $target || [sink_slew $input] > $leaf_slew_limit} {
                $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
                dict set settled [$inst getName] 1
                incr undone
            }
        }
        if {$undone} { estimate_parasitics -placement }
        incr resized [expr {[llength $stepped] - $undone}]
        puts [format "%s balance pass %d: %d stepped down, %d stepped back" $label $pass [llength $stepped] $undone]
    }
    return $resized
}

proc tree_range {label} {
    set earliest 1e9
    set latest 0.0
    dict for {name range} [point_latencies] {
        set earliest [expr {min($earliest, [lindex $range 0])}]
        set latest [expr {max($latest, [lindex $range 1])}]
    }
    puts [format "core tree %s: %.3f to %.3f ns at the slow corner, skew %.3f ns" $label $earliest $latest [expr {$latest - $earliest}]]
    return [list $earliest $latest]
}
set target [lindex [tree_range built] 1]
set resized [step_down point $points $point_masters $target $drive_step]
balance_stages point $points $point_stage_master $point_stage_delay $target
tree_range "with points balanced"
balance_stages mid [concat $mids $leaf_inputs] $mid_stage_master $mid_stage_delay $target
report_points "balanced"
tree_range "balanced, $resized drivers resized"

# Every sink must see an even count of inversions
proc inversions_to {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne "core_clk"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__clkinv_* $master]} { incr count }
        set net [[$inst findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]] getNet]
    }
    return $count
}
set odd 0
foreach point $points {
    foreach iterm [tree_sinks [output_net [lindex $point 0]]] {
        if {[inversions_to $iterm] % 2} { incr odd }
    }
}
if {$odd} { error "$odd core clock sinks see an odd count of inversions" }
puts "core sinks with an odd count of inversions: 0"

set core_tree_cells [get_cells {core_port_* core_trunk_* core_point_* core_leafpoint_* core_mid_* core_leaf_* core_balance_*}]
set_dont_touch $core_tree_cells

# Registers on port paths against the mean arrival at the slow corner, since sign-off holds them
# within 500 ps of it
set core_sinks {}
foreach point $points {
    foreach iterm [tree_sinks [output_net [lindex $point 0]]] {
        if {[dict exists $sink_pins $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set core_sinks [get_full_name [dict get $sink_pins $iterm]] [sink_arrival $iterm]
        }
    }
}
set total 0.0
dict for {name arrival} $core_sinks { set total [expr {$total + $arrival}] }
set mean [expr {$total / [dict size $core_sinks]}]
set worst_offset 0.0
set worst_register ""
set port_cells [concat [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
foreach cell $port_cells {
    set name [get_full_name $cell]/CLK
    if {![dict exists $core_sinks $name]} continue
    set offset [expr {[dict get $core_sinks $name] - $mean}]
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset; set worst_register $name }
}
puts [format "core registers: mean arrival %.3f ns at the slow corner; worst port register %s at %+.3f ns" \
    $mean $worst_register $worst_offset]

# Pin and port delay at the slow corner
puts [format "core pin and port at the slow corner: %.3f ns at the port buffers, %.3f ns at their outputs" \
    [get_property [get_pins core_port_0/A] arrival_max_rise] [get_property [get_pins core_port_0/X] arrival_max_rise]]

# The core tree's slowest path at the slow corner, stage by stage
set latest ""
dict for {iterm pin} $sink_pins {
    set driver [[[[$iterm getNet] getFirstOutput] getInst] getName]
    if {![string match core_* $driver] && ![string match u_gate_* $driver]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest_arrival} { set latest $pin; set latest_arrival $arrival }
}
report_checks -path_delay max -corner slow -from $latest -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Tree before repair. The first pass ends here, and so does CTS_TREE_ONLY, for work on the tree alone.
if {[info exists ::env(CTS_FIRST_PASS)]} {
    write_db $build/9_cts_first.odb
    exit
}
write_db $build/9_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} { exit }

estimate_parasitics -placement
foreach corner $corners {
    puts [format "after the tree, corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Setup repair, then hold repair on the legalized placement
set hold_margin 0.05
repair_design_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
join_front_end
legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalization of the hold buffers
# The trunk is released first, because global_connect skips instances marked dont_touch (ODB-0383)
unset_dont_touch $core_tree_cells
unset_dont_touch [get_cells *_clk_port]
join_front_end
legalize

mirror_by_name 9_cts
check_placement -verbose
global_connect
write_db $build/9_cts.odb

# Reports
estimate_parasitics -placement
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
sta::redirect_file_begin $build/9_cts.rpt
report_design_area
report_clock_skew -digits 3
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
sta::redirect_file_end
