# FUNCTIONAL CONSTRAINTS
# The flow copies this file into its results folder before reading it, so the shared file is found from FLOW_SDC_FILE.
source [file join [file dirname [file normalize $::env(FLOW_SDC_FILE)]] dhub.sdc]

# TEST MODE
# test_mode is a static strap, set before the clocks start and never switched while they run. Sign-off holds it by case analysis in every mode, and here it is left free, so its paths are not timed.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# Sign-off holds the scan enable by case analysis in every mode, so its switching is timed nowhere. The tester changes it in the 40 ns
# shift cycle, so it is bounded by the same half cycle as the scan inputs, and its hold stays checked.
set_max_delay 20.0 -from [get_ports pa_de]
