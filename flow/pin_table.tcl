# Generates the pin tables of doc/integration.rst from the routed database
#
#   BUILD=build/marlin_sle openroad -no_init -exit flow/pin_table.tcl
#
# Everything between the two marker comments in the document is rewritten.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/marlin_sle"}]
set document doc/integration.rst
set begin_marker ".. pin tables begin"
set end_marker ".. pin tables end"

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Every pin shape with its edge and its position along that edge
set signal_rows {}
set supply_rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                error "pin $name is not on the die edge"
            }
            if {$edge in {west east}} {
                set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set axis y
            } else {
                set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set axis x
            }
            set shape [format "%.3f x %.3f" [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}]]
            set row [list $name $direction $edge $layer $axis $along $shape]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_rows $row
            } else {
                lappend signal_rows $row
            }
        }
    }
}

# Order: edge by edge, south to north or west to east along each
set edge_order {west 0 north 1 east 2 south 3}
proc by_edge {a b} {
    global edge_order
    set order [expr {[dict get $edge_order [lindex $a 2]] - [dict get $edge_order [lindex $b 2]]}]
    if {$order != 0} { return $order }
    return [expr {[lindex $a 5] < [lindex $b 5] ? -1 : [lindex $a 5] > [lindex $b 5] ? 1 : 0}]
}
set signal_rows [lsort -command by_edge $signal_rows]
set supply_rows [lsort -command by_edge $supply_rows]

# A simple reStructuredText table from a header and rows
proc simple_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    return $lines
}

# Summary of each edge's signal pins
set summary {}
foreach edge {west north east south} {
    set rows [lsearch -all -inline -index 2 $signal_rows $edge]
    if {![llength $rows]} continue
    set layers [lsort -unique [lmap row $rows { lindex $row 3 }]]
    set shapes [lsort -unique [lmap row $rows { lindex $row 6 }]]
    set axis [lindex $rows 0 4]
    set first [lindex $rows 0 5]
    set last [lindex $rows end 5]
    lappend summary [list $edge [join $layers ", "] [llength $rows] [format "%s %.3f to %.3f" $axis $first $last] [join $shapes ", "]]
}

# Supply pins by net and edge
set supplies {}
foreach net [lsort -unique [lmap row $supply_rows { lindex $row 0 }]] {
    foreach edge {west north east south} {
        set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $supply_rows $net] $edge]
        if {![llength $rows]} continue
        set pitch [expr {[llength $rows] > 1 ? ([lindex $rows end 5] - [lindex $rows 0 5]) / ([llength $rows] - 1) : 0.0}]
        lappend supplies [list $net $edge [lindex $rows 0 3] [llength $rows] \
            [format "y %.2f to %.2f" [lindex $rows 0 5] [lindex $rows end 5]] [format %.2f $pitch] [lindex $rows 0 6]]
    }
}

set pins {}
foreach row $signal_rows {
    lassign $row name direction edge layer axis along
    lappend pins [list $name $direction $edge $layer [format "%s %.3f" $axis $along]]
}

set block_lines [list $begin_marker ""]
lappend block_lines {*}[simple_table {Edge Layer Pins "Span of pin centres (um)" "Pin shape, x by y (um)"} $summary] ""
lappend block_lines {*}[simple_table {Net Edge Layer Pins "Pin centres (um)" "Pitch (um)" "Pin shape, x by y (um)"} $supplies] ""
lappend block_lines {*}[simple_table {Pin Dir Edge Layer "Centre (um)"} $pins] ""
lappend block_lines $end_marker

# Splice into the document
set handle [open $document r]
set text [read $handle]
close $handle
set lines [split [string trimright $text \n] \n]
set first [lsearch -exact $lines $begin_marker]
set last [lsearch -exact $lines $end_marker]
if {$first < 0 || $last < $first} {
    error "$document has no \"$begin_marker\" ... \"$end_marker\" block"
}
set lines [lreplace $lines $first $last {*}$block_lines]
set handle [open $document w]
puts $handle [join $lines \n]
close $handle
puts "pin tables: [llength $signal_rows] signal pins, [llength $supply_rows] supply pins written to $document"
