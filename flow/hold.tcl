# HOLD REPAIR IN SCAN SHIFT
# The flow SDC leaves test_mode free, but the link and SPI registers and the
# scan hops between clock domains only share clk in test mode, and their hold
# there is timed by the shift constraints alone. The clock tree's database is
# read in a session of its own with those constraints and repaired for hold.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
read_sdc $::env(PROJECT_DIR)/constraints/test.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
