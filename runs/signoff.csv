name,figure,value
dhub,bench_link_mpps,99.26
dhub,cell_area_um2,820599
dhub,core_area_um2,3.7956e+06
dhub,die_area_um2,7.1289e+06
dhub,excepted_endpoints,20237
dhub,exceptions,29
dhub,hold_slack_ns,0.06427
dhub,max_delays_ns,81.53
dhub,multicycles,3
dhub,period_ns,8.51
dhub,power_mw,99.3739
dhub,setup_slack_ns,0.032177
dhub,synth_cells,46104
dhub,timed_endpoints,53058
dhub,wire_length_um,2.78261e+06
dhub_eco1,bench_link_mpps,99.26
dhub_eco1,cell_area_um2,714309
dhub_eco1,core_area_um2,3.7956e+06
dhub_eco1,die_area_um2,7.1289e+06
dhub_eco1,excepted_endpoints,19067
dhub_eco1,exceptions,29
dhub_eco1,hold_slack_ns,0.020452
dhub_eco1,max_delays_ns,81.53
dhub_eco1,multicycles,3
dhub_eco1,period_ns,8.51
dhub_eco1,power_mw,113.737
dhub_eco1,setup_slack_ns,0.055873
dhub_eco1,synth_cells,45184
dhub_eco1,timed_endpoints,48916
dhub_eco1,wire_length_um,2.59757e+06
