name,figure,value
gavelo_bin,bench_fullres_latency,5
gavelo_bin,bench_row_cycles,512
gavelo_bin,cell_area_um2,668928
gavelo_bin,core_area_um2,2.81609e+06
gavelo_bin,die_area_um2,3.02879e+06
gavelo_bin,die_aspect,1.59986
gavelo_bin,excepted_endpoints,944
gavelo_bin,exceptions,21
gavelo_bin,hold_slack_ns,0.085325
gavelo_bin,max_delays_ns,7.1429
gavelo_bin,period_ns,7.1429
gavelo_bin,power_mw,52.3719
gavelo_bin,setup_slack_ns,0.739272
gavelo_bin,synth_cells,30372
gavelo_bin,timed_endpoints,56070
gavelo_bin,wire_length_um,3.30255e+06
gavelo_bin_eco1,bench_fullres_latency,5
gavelo_bin_eco1,bench_row_cycles,512
gavelo_bin_eco1,cell_area_um2,668928
gavelo_bin_eco1,core_area_um2,2.81609e+06
gavelo_bin_eco1,die_area_um2,3.02879e+06
gavelo_bin_eco1,die_aspect,1.59986
gavelo_bin_eco1,excepted_endpoints,944
gavelo_bin_eco1,exceptions,21
gavelo_bin_eco1,hold_slack_ns,0.085345
gavelo_bin_eco1,max_delays_ns,7.1429
gavelo_bin_eco1,period_ns,7.1429
gavelo_bin_eco1,power_mw,52.3723
gavelo_bin_eco1,setup_slack_ns,0.739109
gavelo_bin_eco1,synth_cells,30431
gavelo_bin_eco1,timed_endpoints,56070
gavelo_bin_eco1,wire_length_um,3.3048e+06
