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
gavelo_bin_160mhz,bench_fullres_latency,5
gavelo_bin_160mhz,bench_row_cycles,512
gavelo_bin_160mhz,cell_area_um2,678328
gavelo_bin_160mhz,core_area_um2,2.81609e+06
gavelo_bin_160mhz,die_area_um2,3.02879e+06
gavelo_bin_160mhz,excepted_endpoints,920
gavelo_bin_160mhz,exceptions,21
gavelo_bin_160mhz,hold_slack_ns,0.003304
gavelo_bin_160mhz,max_delays_ns,6.25
gavelo_bin_160mhz,period_ns,6.25
gavelo_bin_160mhz,power_mw,60.5611
gavelo_bin_160mhz,setup_slack_ns,0.234718
gavelo_bin_160mhz,synth_cells,29602
gavelo_bin_160mhz,timed_endpoints,56070
gavelo_bin_160mhz,wire_length_um,3.24634e+06
gavelo_bin_160mhz_lp,bench_fullres_latency,5
gavelo_bin_160mhz_lp,bench_row_cycles,512
gavelo_bin_160mhz_lp,cell_area_um2,615822
gavelo_bin_160mhz_lp,core_area_um2,2.81609e+06
gavelo_bin_160mhz_lp,die_area_um2,3.02879e+06
gavelo_bin_160mhz_lp,excepted_endpoints,938
gavelo_bin_160mhz_lp,exceptions,21
gavelo_bin_160mhz_lp,hold_slack_ns,0.061203
gavelo_bin_160mhz_lp,max_delays_ns,6.25
gavelo_bin_160mhz_lp,period_ns,6.25
gavelo_bin_160mhz_lp,power_mw,35.749
gavelo_bin_160mhz_lp,setup_slack_ns,0.335787
gavelo_bin_160mhz_lp,synth_cells,21126
gavelo_bin_160mhz_lp,timed_endpoints,56373
gavelo_bin_160mhz_lp,wire_length_um,3.04851e+06
gavelo_bin_160mhz_lp_22,bench_fullres_latency,5
gavelo_bin_160mhz_lp_22,bench_row_cycles,512
gavelo_bin_160mhz_lp_22,cell_area_um2,610279
gavelo_bin_160mhz_lp_22,core_area_um2,2.81609e+06
gavelo_bin_160mhz_lp_22,die_area_um2,3.02879e+06
gavelo_bin_160mhz_lp_22,excepted_endpoints,940
gavelo_bin_160mhz_lp_22,exceptions,21
gavelo_bin_160mhz_lp_22,hold_slack_ns,0.057605
gavelo_bin_160mhz_lp_22,max_delays_ns,6.25
gavelo_bin_160mhz_lp_22,period_ns,6.25
gavelo_bin_160mhz_lp_22,power_mw,35.3889
gavelo_bin_160mhz_lp_22,setup_slack_ns,0.399836
gavelo_bin_160mhz_lp_22,synth_cells,21262
gavelo_bin_160mhz_lp_22,timed_endpoints,56374
gavelo_bin_160mhz_lp_22,wire_length_um,2.95461e+06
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
