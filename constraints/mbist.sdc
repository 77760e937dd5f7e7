# MBIST MODE
# test_mode low puts the link, SPI and port registers on their own clocks and resets, and blocks the scan enable
set_case_analysis 0 [get_ports test_mode]
# The march controller's running register is held set, so every bank takes its address, data and strobes at speed
set_case_analysis 1 [get_pins -hierarchical *u_mbist.running*/Q]

# SCAN DATA INPUTS
# SE is held low in this mode (scan_enable_and = test_mode AND link_ctl, proved on the placed database by scripts/check_scan_enable.tcl),
# so no SCD value is captured. The timer keeps the SCD hold check whatever SE holds, and hold repair against it delays the functional
# paths that share the previous register's output, so hold from clk to SCD is not checked here. Shift checks it, setup to SCD stays
# timed, and the scan hops inside the panel clocks keep their hold check.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical */SCD]
# For the same reason the link_data pads' paths to the chain heads' SCD pins keep no hold check here: their input delays count
# from link_clk, while the tester drives them from clk in shift, where their hold is checked.
set_false_path -hold -from [get_ports link_data*] -to [get_pins -hierarchical */SCD]
