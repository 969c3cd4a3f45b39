name,figure,value
marlin_sle,bench_deskew_latency_spread_cycles,0
marlin_sle,bench_drive_samples_per_kcycle,4000
marlin_sle,bench_sweeps_end_ns,623719
marlin_sle,bench_sweeps_start_ns,521318
marlin_sle,bench_trigger_to_drive_cycles,8
marlin_sle,bench_update_cycles,1024
marlin_sle,cell_area_um2,766087
marlin_sle,core_area_um2,6.51066e+06
marlin_sle,die_area_um2,6.6213e+06
marlin_sle,excepted_endpoints,2296
marlin_sle,exceptions,15
marlin_sle,hold_slack_ns,0.027281
marlin_sle,max_delays_ns,10
marlin_sle,period_ns,12.5
marlin_sle,power_mw,173.143
marlin_sle,setup_slack_ns,0.017787
marlin_sle,synth_cells,57819
marlin_sle,timed_endpoints,44079
marlin_sle,wire_length_um,4.1909e+06
