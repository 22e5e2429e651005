name,figure,value
gavelo_bin,bench_fullres_latency,5
gavelo_bin,bench_row_cycles,512
gavelo_bin,cell_area_um2,672823
gavelo_bin,core_area_um2,2.81999e+06
gavelo_bin,die_area_um2,3.03244e+06
gavelo_bin,excepted_endpoints,1032
gavelo_bin,exceptions,20
gavelo_bin,hold_slack_ns,0.064404
gavelo_bin,max_delays_ns,7.1429
gavelo_bin,period_ns,7.1429
gavelo_bin,power_mw,52.4113
gavelo_bin,setup_slack_ns,0.716734
gavelo_bin,synth_cells,30372
gavelo_bin,timed_endpoints,56068
gavelo_bin,wire_length_um,3.46333e+06
