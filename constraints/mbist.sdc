# MBIST MODE
# test_mode low puts the link, SPI and port registers on their own clocks and resets, and blocks the scan enable
set_case_analysis 0 [get_ports test_mode]
# The DE pad's input is the scan enable, low outside scan shift
set_case_analysis 0 [get_pins -hierarchical *_pa_de/p2c]
# The march controller's running register is held set, so every bank takes its address, data and strobes at speed
set_case_analysis 1 [get_pins -hierarchical *u_mbist.running*/Q]

# SCAN INPUTS
# Each pa_data pad input drives only the SCD pin of its chain's first flop. Every SE pin is on scan_enable_and, whose inputs are the
# test_mode and pa_de pad inputs, so test_mode low holds SE low and the scan data is never captured (scripts/check_scan_enable.tcl
# proves this on the placed database). The SCD setup check that the timer keeps regardless of SE is therefore false here.
set_false_path -from [get_ports pa_data*]
