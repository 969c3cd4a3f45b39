# Global routing on met1 to met4 after the clock trees, with timing on global-route parasitics
source flow/settings.tcl

read_db $build/9_cts.odb
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Lower layers lose more capacity to cell pins and the met1 rails
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $build/10_groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "corner %s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
sta::redirect_file_begin $build/10_groute.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
sta::redirect_file_end

write_db $build/10_groute.odb
