name,figure,value
dhub,bench_link_mpps,99.26
dhub,cell_area_um2,714309
dhub,core_area_um2,3.7956e+06
dhub,die_area_um2,7.1289e+06
dhub,excepted_endpoints,19055
dhub,exceptions,29
dhub,hold_slack_ns,0.022044
dhub,max_delays_ns,81.53
dhub,multicycles,3
dhub,period_ns,8.51
dhub,power_mw,113.724
dhub,setup_slack_ns,0.050295
dhub,synth_cells,45246
dhub,timed_endpoints,48898
dhub,wire_length_um,2.57823e+06
