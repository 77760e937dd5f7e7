# TIMING OF ONE MODE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow SDC counts port budgets from the tree once it exists.
set stage [file rootname [file tail $::env(TIMING_ODB)]]
set clock_tree_built [expr { [string index $stage 0] >= 4 }]
set ::clock_tree_built $clock_tree_built
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
read_sdc $::env(PROJECT_DIR)/constraints/$::env(TIMING_MODE).sdc
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

if { [string index $stage 0] >= 6 } {
  read_spef [file rootname $::env(TIMING_ODB)].spef
} elseif { [string index $stage 0] >= 5 } {
  source $::env(PROJECT_FLOW_DIR)/fastroute.tcl
  source $::env(PROJECT_FLOW_DIR)/clock_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "TIMING $::env(TIMING_MODE) $stage corner $::env(CORNERS)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay min -digits 3
if { $clock_tree_built } {
  report_clock_latency
}
