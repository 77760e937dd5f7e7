source $::env(PROJECT_FLOW_DIR)/read_registers.tcl
source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
source $::env(PROJECT_FLOW_DIR)/spares.tcl
global_connect
