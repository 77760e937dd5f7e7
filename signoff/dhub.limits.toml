kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[timing]

# FUNCTIONAL AND MBIST CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.510
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pa_pclk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pb_pclk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pc_pclk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pa_clk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pb_clk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pc_clk"
modes = ["func", "mbist"]
period_ns = 17.020
uncertainty_ns = [0.05, 0.25]

# SCAN CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 8.510
uncertainty_ns = [0.05, 0.25]

# LINK
[[timing.port]]
name = "link_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
both_edges = true
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link_ctl"
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
both_edges = true
driver = "sg13g2_buf_4"

# PANEL PORTS
[[timing.port]]
name = "p*_data*"
modes = ["func", "mbist"]
output_ns = [-2.0, 7.0]
load_ff = 10000

[[timing.port]]
name = "p*_de"
modes = ["func", "mbist"]
output_ns = [-2.0, 7.0]
load_ff = 10000

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

[routing]
top_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_link_mpps"
min = 98.0

# OUTLINE FIXED AT RTL FREEZE
# Square die of 2,670 um, set by the 98-pad ring (53% starting utilisation would give a 1,688 um core)
[[goal]]
figure = "die_area_um2"
max = 7128900.0
