# New cells inside the front-end fence join it, or legalization pushes them out
proc join_front_end {} {
    set block [ord::get_db_block]
    set group [$block findGroup front_end]
    set fence [lindex [[$block findRegion front_end] getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "cells joining the front-end fence: $joined"
}
# After routing, the fence has done its work: removing it lets legalization put new cells next to
# their pins wherever they are
proc release_front_end {} {
    set block [ord::get_db_block]
    set group [$block findGroup front_end]
    if {$group ne "NULL"} { odb::dbGroup_destroy $group }
    set region [$block findRegion front_end]
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
