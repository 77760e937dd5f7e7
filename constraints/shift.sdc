# SCAN SHIFT CLOCK
create_clock -name clk -period 40.0 [get_ports clk]

# SHIFT MODE
# test_mode high puts every register on clk and every asynchronous reset on the rst_n pin
set_case_analysis 1 [get_ports test_mode]
# The link_ctl pad's input is the scan enable, held high while the chains shift
set_case_analysis 1 [get_pins -hierarchical *_link_ctl/p2c]

# TESTER OUTPUTS
# The tester strobes every output 4 ns before the next shift edge. MISO, launched on the falling edge through a 4 mA pad, needs that late strobe.
set tester_outputs [all_outputs]
set_output_delay -clock clk -max 4.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
