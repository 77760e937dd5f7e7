# SCAN CAPTURE CLOCK
create_clock -name clk -period 8.510 [get_ports clk]

# CAPTURE MODE
# test_mode high puts every register on clk and every asynchronous reset on the rst_n pin
set_case_analysis 1 [get_ports test_mode]
# The link_ctl pad's input is the scan enable, low for the at-speed capture pulses
set_case_analysis 0 [get_pins -hierarchical *_link_ctl/p2c]

# TESTER OUTPUTS
# Outputs are compared only at the tester's strobe, 36 ns into its 40 ns cycle and never between the capture pulses, so they are bounded from the clk edge rather than timed against the 8.51 ns clock
set_max_delay 36.0 -to [get_ports {pa_* pb_* pc_* irq spi_miso}]

# SCAN INPUTS
# The link_ctl pad input holds every SE pin low in capture (scan_enable_and = test_mode AND link_ctl, proved on the placed
# database by scripts/check_scan_enable.tcl), so the link_data inputs' paths to the chain heads' SCD pins are not captured here.
# The timer keeps the SCD check whatever SE holds, so they are bounded by the 20 ns half shift cycle in which the tester changes
# them, as in func. The bound names the SCD pins, so the link capture registers keep the tester's input budget.
set_max_delay 20.0 -from [get_ports link_data*] -to [get_pins -hierarchical */SCD]

# SCAN DATA INPUTS
# SE is held low in this mode (scan_enable_and = test_mode AND link_ctl, proved on the placed database by scripts/check_scan_enable.tcl),
# so no SCD value is captured. The timer keeps the SCD hold check whatever SE holds, and hold repair against it delays the functional
# paths that share the previous register's output, so hold from clk to SCD is not checked here. Shift checks it, and setup to SCD
# stays timed.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical */SCD]
