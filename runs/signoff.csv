name,figure,value
rdir,bench_request_interval_cycles,2
rdir,bench_write_latency_cycles,8
rdir,cell_area_um2,8103.84
rdir,core_area_um2,41215.6
rdir,die_area_um2,43024.4
rdir,excepted_endpoints,660
rdir,exceptions,15
rdir,hold_slack_ns,0.011979
rdir,max_delays_ns,11.176
rdir,period_ns,1.176
rdir,power_mw,74.4741
rdir,setup_slack_ns,0.00697
rdir,synth_cells,49666
rdir,timed_endpoints,42032
rdir,wire_length_um,682364
rdir_eco,bench_request_interval_cycles,2
rdir_eco,bench_write_latency_cycles,8
rdir_eco,cell_area_um2,8141.06
rdir_eco,core_area_um2,41215.6
rdir_eco,die_area_um2,43024.4
rdir_eco,eco_cells_added_moved,364
rdir_eco,excepted_endpoints,660
rdir_eco,exceptions,15
rdir_eco,hold_slack_ns,0.008998
rdir_eco,max_delays_ns,11.176
rdir_eco,period_ns,1.176
rdir_eco,power_mw,74.726
rdir_eco,setup_slack_ns,0.010785
rdir_eco,synth_cells,49666
rdir_eco,timed_endpoints,42032
rdir_eco,wire_length_um,707364
