# FUNCTIONAL CONSTRAINTS
# The flow copies this file into its results folder before reading it, so the shared file is found from FLOW_SDC_FILE.
source [file join [file dirname [file normalize $::env(FLOW_SDC_FILE)]] dhub.sdc]

# TEST MODE
# test_mode is a static strap, set before the clocks start and never switched while they run. Sign-off holds it by case analysis in every mode, and here it is left free, so its paths are not timed.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# link_ctl carries the scan enable in test mode (scan_enable_and = test_mode AND link_ctl; before the chains are stitched, synthesis
# merges the same AND into the clock gates' enable logic). Sign-off holds the enable by case analysis in every mode, and test_mode
# low blocks it in func and mbist, so its switching is timed nowhere there. Here test_mode is free and link_ctl's input delays count
# from link_clk, which does not run in test mode, so its paths to the SE and clock-gate enable pins would be timed against clocks
# unrelated to it. The tester changes the enable in the 40 ns shift cycle, so those paths are bounded by the same half cycle as the
# scan inputs, and they keep no hold check, as in sign-off. Its paths to the link capture registers keep the port budget.
set scan_enable_ends [get_pins -quiet -hierarchical {*/SCE */GATE}]
if { [llength $scan_enable_ends] > 0 } {
  set_max_delay 20.0 -from [get_ports link_ctl] -to $scan_enable_ends
  set_false_path -hold -from [get_ports link_ctl] -to $scan_enable_ends
}

# SCAN INPUTS
# As in func, the link_data pads' paths to the chain heads' SCD pins keep no hold check against link_clk; shift checks them.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if { [llength $scan_data_pins] > 0 } {
  set_false_path -hold -from [get_ports link_data*] -to $scan_data_pins
}
