# ECO DETAILED ROUTE
# The router reads back none of its own wires on this kit (DRT-1010 on their
# jogs) and assigns tracks to every net anyway, so every signal net is routed
# again from its guides. The passes of eco.tcl left new guides on the nets
# that they touched.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set_thread_count $::env(NUM_CORES)

foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args

# ANTENNAS
set round 0
while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 970 "The ECO left nets unrouted."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
