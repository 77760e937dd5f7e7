# ECO DETAILED ROUTE
# The passes of eco.tcl destroyed the wires of the nets that they touched and
# left new guides on them. The router keeps every other net's wires, routes
# the nets without wires, and rips up a neighbour only where the new wires
# break a rule.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    incr unrouted
  }
}
utl::info FLW 973 "$unrouted nets to route, the other wires are kept."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# The router refuses its own wires read back from this database (DRT-1010 on
# the pin-access stubs at the SRAM and pad pins), and can stop on a pin of an
# untouched net that has no access point left (DRT-1231). The chip is then
# routed again as at the route stage, with every signal wire destroyed and a
# full global route first. From the incremental guides of the ECO passes
# alone, the same reroute still had 11 to 27 Metal5 and TopMetal1 shorts after
# 64 iterations, where the route stage's own global route had converged in 11.
if { $unrouted == 0 } {
  utl::info FLW 975 "No net to route, the routed database is kept."
} elseif { [catch { log_cmd detailed_route {*}$route_args } message] } {
  utl::warn FLW 974 "Routing the changed nets alone failed ($message), every signal net is routed again."
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(PROJECT_FLOW_DIR)/fastroute.tcl
  log_cmd pin_access
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt

  # The route stage repairs antennas on its global route with jumpers and
  # diodes (126 nets in run close). Without that, this reroute left 94 nets
  # to the rounds below, and five of them stayed.
  log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  log_cmd detailed_route {*}$route_args
}

# ANTENNAS
# The route stage's rounds left the same two nets in four rounds of eight
# minutes each, so the rounds stop once a round removes no violation.
set round 0
set violations [check_antennas]
while { $violations > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr round
  set previous $violations
  set violations [check_antennas]
  if { $violations >= $previous } {
    utl::warn FLW 976 "Antenna round $round left $violations nets, the rounds stop."
    break
  }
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
