# HOLD REPAIR, ONE MODE A SESSION
# With both corners loaded, a divided clock (the panel clocks) carries the slow
# corner's latency up to its divider at the fast corner too, and hold repair
# then strings delay chains onto the paths that it captures. With the fast
# corner alone, hold repair cannot see setup at the slow corner and delays the
# critical paths instead. So the functional mode is repaired three times: with
# both corners for every clock but the panel clocks, and with the slow and then
# the fast corner alone for the panel clocks. The slow pass is needed because a
# port register is clocked through the divider and its test multiplexer about
# 1.3 ns after the reader registers at the slow corner, and its hold missed by
# 0.31 ns there while the fast corner passed. HOLD_SKIP names the capture clocks left out of a
# session. Shift reads the shift constraints, since the link, SPI and port
# registers and the scan hops between clock domains share clk only in test mode.
# A last func pass for link_clk alone follows shift, whose delay cells on the
# link inputs take load off the pads and speed up the link fall registers'
# inputs (flow/link_window.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set constraints $::env(PROJECT_DIR)/constraints
if { $::env(HOLD_MODE) eq "func" } {
  read_sdc $constraints/dhub.sdc
  read_sdc $constraints/func.sdc
} else {
  read_sdc $constraints/$::env(HOLD_MODE).sdc
  read_sdc $constraints/test.sdc
}
set_propagated_clock [all_clocks]
set skipped [expr { [info exists ::env(HOLD_SKIP)] ? $::env(HOLD_SKIP) : "" }]
source $::env(PROJECT_DIR)/flow/link_window.tcl
link_window $::env(HOLD_MODE) $constraints $skipped
if { [llength $skipped] > 0 } {
  set_false_path -hold -to [get_clocks $skipped]
}
estimate_parasitics -placement

puts "HOLD $::env(HOLD_MODE) corners $::env(CORNERS) skipping \"$skipped\""
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
