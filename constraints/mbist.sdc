# MBIST MODE
# test_mode low puts the link, SPI and port registers on their own clocks and resets, and blocks the scan enable
set_case_analysis 0 [get_ports test_mode]
# The DE pad's input is the scan enable, low outside scan shift
set_case_analysis 0 [get_pins -hierarchical *_pa_de/p2c]
# The march controller's running register is held set, so every bank takes its address, data and strobes at speed
set_case_analysis 1 [get_pins -hierarchical *u_mbist.running*/Q]
