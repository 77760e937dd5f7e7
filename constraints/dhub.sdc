# CORE CLOCK
create_clock -name clk -period 8.510 [get_ports clk]

# LINK AND SPI CLOCKS
create_clock -name link_clk -period 20.0 [get_ports link_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# PANEL CLOCKS
# Defined on the test clock mux output behind each divider flop, because the tree builder crashes on a clock defined at the flop's own output.
# The source is the divider's clock pin, so the latency is traced through the divider even where test_mode is left free and clk also passes the mux.
create_generated_clock -name pa_pclk -source [get_pins -hierarchical *g_port?0?.u_port_out.pclk_state*/CLK] -master_clock clk -divide_by 2 \
  [get_pins -hierarchical *g_port?0?.u_port_out.u_pclk_mux.u_mux/X]
# Panel B divider, as panel A
create_generated_clock -name pb_pclk -source [get_pins -hierarchical *g_port?1?.u_port_out.pclk_state*/CLK] -master_clock clk -divide_by 2 \
  [get_pins -hierarchical *g_port?1?.u_port_out.u_pclk_mux.u_mux/X]
# Panel C divider, as panel A
create_generated_clock -name pc_pclk -source [get_pins -hierarchical *g_port?2?.u_port_out.pclk_state*/CLK] -master_clock clk -divide_by 2 \
  [get_pins -hierarchical *g_port?2?.u_port_out.u_pclk_mux.u_mux/X]

# FORWARDED PANEL CLOCKS
# The falling-edge register rises on clk edge 4 (12.765 ns) and falls on edge 6, so the port clock rises 12.765 ns after the pclk rise that launches the data.
create_generated_clock -name pa_clk -source [get_ports clk] -master_clock clk -edges {4 6 8} [get_ports pa_clk]
# Panel B forwarded clock, as panel A
create_generated_clock -name pb_clk -source [get_ports clk] -master_clock clk -edges {4 6 8} [get_ports pb_clk]
# Panel C forwarded clock, as panel A
create_generated_clock -name pc_clk -source [get_ports clk] -master_clock clk -edges {4 6 8} [get_ports pc_clk]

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

# LINK
# Each word is valid from 4.0 ns after its launching edge until 1.0 ns after the next edge, on both edges.
set link_inputs [get_ports {link_data* link_ctl}]
set_input_delay -clock link_clk -max 4.0 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 4.0 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 1.0 -add_delay $link_inputs

# SPI
# Mode 0: the master changes MOSI and chip select after the falling edge and samples MISO on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# The MISO pad's enable is spi_cs_n inverted. The host samples MISO only in the data phase, whose first sample is the 17th sclk rise
# after chip select falls (16.5 periods), so the enable is given two periods. The testbench's SPI master fails a read whose data-phase
# sample finds spi_miso floating.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold stays on the launch edge, so the release at the chip select rise is checked there. The testbench fails spi_miso driven from
# 1 ns after spi_cs_n rises until it falls again.
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# PANEL PORTS
foreach panel {pa pb pc} {
  set panel_outputs [get_ports "${panel}_data* ${panel}_de"]
  set_output_delay -clock ${panel}_clk -max 7.0 $panel_outputs
  set_output_delay -clock ${panel}_clk -min -2.0 $panel_outputs
}

# FORWARDED CLOCK PORTS
# Each port carries its generated clock, which is the reference of the panel's data above, so no data path ends there.
# The delay, given against the falling clk edge that launches the forwarded clock register, only marks the port as constrained.
set_output_delay -clock clk -clock_fall 0.0 [get_ports {pa_clk pb_clk pc_clk}]

# SCAN ACCESS
# In test mode the link pads carry scan_in (link_data) and scan_en (link_ctl) from the tester. Besides the link capture registers,
# each link_data pad input drives only the SCD pin of its chain's first flop. Every SE pin hangs on scan_enable_and, whose inputs
# are the test_mode and link_ctl pad inputs, so with test_mode low the scan data is never captured (scripts/check_scan_enable.tcl
# proves this on the placed database). The timer keeps the SCD check whatever SE holds, so the paths from link_data to the chain
# heads' SCD pins are bounded by the 20 ns half shift cycle that a falling-edge chain head leaves them. The bound names those pins,
# so the link capture paths keep their port budget. Shift mode judges their real setup and hold against clk. Before the chains are
# stitched no SCD pin exists and no bound is set.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if { [llength $scan_data_pins] > 0 } {
  set_max_delay 20.0 -from [get_ports link_data*] -to $scan_data_pins
}

# INTERRUPT
# irq is a level that the host samples without a clock of ours, so it is bounded from its register to the pin instead of timed against a clock.
# The zero output delay ends the bound at the pin.
set_max_delay 17.020 -ignore_clock_latency -to [get_ports irq]
set_output_delay -clock clk 0.0 [get_ports irq]

# RESET
# rst_n asserts asynchronously and is released through the reset synchronisers, so its paths are bounded by one core clock with no hold check.
# The zero input delay starts the bound at the pin.
set_max_delay 8.510 -ignore_clock_latency -from [get_ports rst_n]
set_input_delay -clock clk 0.0 [get_ports rst_n]
# Asynchronous input, see above
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# FIFO entries and write pointer into the core, bounded by one core clock with no hold relation
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
# Read pointer back to the link side, bounded by one core clock
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
# SPI request toggles and their held address and data, bounded by one core clock
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# Read value and acknowledge toggle back to SPI, bounded by one core clock
set_max_delay 8.510 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
