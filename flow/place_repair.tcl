# SETUP AND HOLD REPAIR
# The stock place stage repairs only slew and load, so setup and hold are
# repaired here on the legal placement, at the slow and fast corners, and
# legalised again. Clocks are still ideal, so hold repair here covers the
# paths that need delay whatever the tree does (SRAM inputs, scan shift).
estimate_parasitics -placement
source $::env(PROJECT_FLOW_DIR)/port_nets.tcl
hold_port_nets
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
release_port_nets
repair_timing -hold -hold_margin $::env(PLACE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
