# Mirroring of the legalized tree database, for flow/cts.tcl
source flow/settings.tcl
read_db $build/9_cts_legal.odb
pad_masters

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getOrient] }
optimize_mirroring

set mirrored [open $build/9_cts_mirrored.txt w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst getOrient] eq [dict get $before [$inst getName]]} continue
    puts $mirrored [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
    incr count
}
close $mirrored
puts "instances mirrored: $count"
