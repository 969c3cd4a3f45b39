# Scan flip-flops
source flow/settings.tcl

read_db $build/4_tap.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Each flip-flop is replaced by its scan twin under the same name and on the same nets. swapMaster
# refuses masters with more pins, so the twin is a new instance. SCD and SCE stay open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect
puts "scan flip-flops: $swapped"

write_db $build/5_scan_swap.odb
