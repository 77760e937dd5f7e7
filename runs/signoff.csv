name,figure,value
dhub,bench_link_mpps,99.26
dhub,cell_area_um2,736931
dhub,core_area_um2,3.7956e+06
dhub,die_area_um2,7.1289e+06
dhub,excepted_endpoints,19033
dhub,exceptions,29
dhub,hold_slack_ns,0.0361
dhub,max_delays_ns,81.53
dhub,multicycles,3
dhub,period_ns,8.51
dhub,power_mw,133.198
dhub,setup_slack_ns,0.112063
dhub,synth_cells,44850
dhub,timed_endpoints,48931
dhub,wire_length_um,2.47869e+06
