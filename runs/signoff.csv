name,figure,value
rdir,bench_request_interval_cycles,2
rdir,bench_write_latency_cycles,8
rdir,cell_area_um2,7782.82
rdir,core_area_um2,41215.6
rdir,die_area_um2,43024.4
rdir,excepted_endpoints,648
rdir,exceptions,14
rdir,hold_slack_ns,0.003822
rdir,max_delays_ns,11.176
rdir,period_ns,1.176
rdir,power_mw,72.0034
rdir,setup_slack_ns,-0.100719
rdir,synth_cells,50080
rdir,timed_endpoints,40038
rdir,wire_length_um,587857
