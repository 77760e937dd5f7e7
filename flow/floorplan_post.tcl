source $::env(PROJECT_FLOW_DIR)/keepout.tcl
source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl
