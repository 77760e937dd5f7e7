# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n test_mode link_* spi_sclk spi_cs_n spi_mosi}]
set_load 10.0 [all_outputs]
# The kit's tristate pads are tabled to 10 pF of total load with their own pin
# (0.17 pF), so the MISO board net is held to 9.5 pF.
set_load 9.5 [get_ports spi_miso]
set_max_fanout 8 [current_design]

# RESET
# The tester holds rst_n high while the chains shift and capture, so the bypassed asynchronous resets stay released
set_case_analysis 1 [get_ports rst_n]

# TESTER INPUTS
# The tester drives every data input 2.0 to 4.0 ns after the clk edge at the pins, in shift and capture alike
set tester_inputs [get_ports {link_data* link_ctl spi_mosi spi_cs_n}]
set_input_delay -clock clk -max 4.0 $tester_inputs
set_input_delay -clock clk -min 2.0 $tester_inputs
