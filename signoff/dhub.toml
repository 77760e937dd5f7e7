include = "signoff/dhub.limits.toml"
design = "design.json"

# The flow variant whose databases are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/dhub/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dhub/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dhub/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dhub.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/test.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dhub.sdc", "constraints/mbist.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# PORT BUDGETS BEYOND THE SPECIFICATION
[[timing.port]]
name = "link_*"
modes = ["shift", "capture"]
input_ns = [2.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_*"
modes = ["shift", "capture"]
input_ns = [2.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["pa_*", "pb_*", "pc_*", "irq"]
load_ff = 10000

# The kit tables its tristate pads to 10 pF of total load, their own 0.17 pF pin included.
[[timing.port]]
name = "spi_miso"
load_ff = 9500

# PAD RING
[[timing.macro_pin]]
name = ["u_pad_n_pa_*/pad", "u_pad_e_pb_*/pad", "u_pad_s_pc_*/pad", "u_pad_w_irq/pad", "u_pad_s_spi_miso/pad"]
reason = "The board loads every output pad with 10 pF, above the pads' Liberty capacitance limit but inside their delay tables."

# SCAN
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "Scan chains are stitched after placement, from the link_data pads to the panel C data port registers, with the link_ctl pad as scan enable. Holding test_mode low holds that enable low through test control."

# POWER
[power]
workload = "test=workload"

# RELEASE 2.0 GOALS
# Core power recovered by clock gating, with the pads unchanged, and no timing
# margin given away against release 1.1.
[[goal]]
figure = "power_mw"
max = 107.5

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.020

# FAULTS
# Release 1.0's SRAM clock step, kept on a gated read register, clocks the
# macro from inside the gate's subtree; the flow's check must stop on it.
[[fault]]
name = "sram_clock_below_gate"
build = "FAULT_ODB=build/flow/results/ihp-sg13g2/dhub/base/4_cts.odb openroad -no_init -no_splash -exit tests/faults/sram_clock_gate_fault.tcl"
command = "make check-sram-clock"
says = "FLW-0982"
needs = ["build/flow/results/ihp-sg13g2/dhub/base/4_cts.odb"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "mbist"]
reason = "The SPI registers release straight from rst_n because spi_sclk is stopped then: the first chip select comes at least 100 ns after rst_n rises."

[[crossing]]
scheme = "other"
from = ["link_data"]
to = ["u_core.u_link_rx.fall_data", "u_core.u_link_rx.rise_data"]
reason = "link_data is source-synchronous to link_clk and timed by its input delays on both edges (in shift and capture against clk, by the tester's window). Its bound to the chain heads' SCD pins (set_max_delay to those pins alone) makes the check take the port for an asynchronous input."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.link_reset"]
modes = ["func", "mbist"]
reason = "rst_n and the link soft reset assert asynchronously and release through the core and link reset synchronisers."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc_fifo.write_gray", "u_core.u_cdc_fifo.read_gray", "u_core.u_cdc_fifo.*_pointer[3]"]
reason = "Gray-coded FIFO pointers, one bit changing per entry. Synthesis merges the top Gray bit with the equal top bit of the binary pointer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc_fifo.overflow"]
reason = "Sticky overflow flag, a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_reg_file.read_ack"]
reason = "SPI request and acknowledge toggles, one change per frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cdc_fifo.memory"]
reason = "FIFO entries are read only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.address", "u_core.u_spi_slave.write_data"]
reason = "Address and write data are held from the request toggle until the next frame, and used on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.read_value"]
reason = "The read value is held from the acknowledge toggle and taken at the turnaround only when the synchronised acknowledge matches"

# DECKS
# Two of the kit's extra rule decks had not ended after more than two hours on
# this die (run base), so the extra rules are left out, as at a release.
[decks]
extra_rules = false
