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
  # The antenna repair below places its diodes with detailed placement, which
  # takes decap and fill cells for fixed: in run gate9 it found no site for a
  # hold cell among the scan input hold cells by the west link_data pads
  # (DPL-0036). Both leave the rows here. The decap goes back in every row gap
  # before the detailed route, as at the route stage, and the fill where the
  # database is written.
  foreach inst [$block getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]]
         || [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  # CLOCK NETS ON THE UPPER LAYERS HERE TOO
  # The global router tells a clock net by the timing graph, and this session
  # had read no Liberty and no SDC: run gate12's reroute found 0 clock nets
  # (GRT-0019) where the route stage's global route had found 2,489, so the
  # tree was routed as signal nets from Metal2 up and not on Metal4 and above
  # (clock_layers.tcl). Runs gate9 to gate11 rerouted in the same order, which
  # explains why their repeater wires came out longer and lower than their
  # placed distance. The libraries of the session's corners and the route
  # stage's SDC are read first.
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set ::libraries_read 1
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  source $::env(PROJECT_FLOW_DIR)/fastroute.tcl
  source $::env(PROJECT_FLOW_DIR)/clock_layers.tcl
  log_cmd pin_access
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt

  # The route stage repairs antennas on its global route with jumpers and
  # diodes (126 nets in run close). Without that, this reroute left 94 nets
  # to the rounds below, and five of them stayed.
  log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  source $::env(PROJECT_FLOW_DIR)/decap.tcl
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

# GATES TOO SMALL FOR THEIR METAL2
# In run close2 one net kept its Metal2 ratio of 293 (limit 200) at a
# sg13g2_buf_1 input after four diodes: the router reached each diode through
# a Metal3 hop off the long Metal2 run, and a diode joined above Metal2 does
# not count for Metal2. The gate area counts on every layer, so the gate of a
# pin still over its ratio is enlarged: its cell becomes the smallest
# stronger cell of its kind whose input gate area covers the ratio with 20%
# to spare. The cell keeps its place where the wider cell fits, otherwise it
# moves left inside its free run; only decap cells are removed under it. The
# router then mends the moved pins in the same session.
proc gate_areas { lef_files } {
  set areas [dict create]
  foreach file $lef_files {
    set in [open $file]
    set macro ""
    set pin ""
    while { [gets $in line] >= 0 } {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      } elseif { [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne "" } {
        dict set areas $macro/$pin $area
      }
    }
    close $in
  }
  return $areas
}

proc violating_gates { report } {
  # Pins with the highest ratio over its limit, from check_antennas' report.
  set gates [dict create]
  set in [open $report]
  set pin ""
  set ratio 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst_name pin_name master] } {
      set pin [list $inst_name $pin_name $master]
    } elseif { [regexp {ratio:\s+([0-9.]+)\s*$} $line -> value] } {
      set ratio $value
    } elseif { [regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit] && $pin ne "" && $limit > 0 } {
      set factor [expr { $ratio / $limit }]
      if { ![dict exists $gates $pin] || [dict get $gates $pin] < $factor } {
        dict set gates $pin $factor
      }
    }
  }
  close $in
  return $gates
}

# WIDER CELL IN PLACE
# Swaps a cell for a wider one of the same pins. The cell keeps its place where
# the wider cell fits, otherwise it moves left inside its free run, and only
# decap cells are removed under it. Returns 0 where the run is too short.
proc place_wider { inst target } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst_name [$inst getName]

  # The free run in the cell's row, decap cells counted as free.
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row ""
  foreach candidate_row [$block getRows] {
    set rbox [$candidate_row getBBox]
    if { [$rbox yMin] == $y0 && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax] } {
      set row $candidate_row
    }
  }
  if { $row == "" } {
    utl::warn FLW 977 "No row under $inst_name."
    return 0
  }
  set site [[$row getSite] getWidth]
  set rx0 [[$row getBBox] xMin]
  set left [[$row getBBox] xMin]
  set right [[$row getBBox] xMax]
  set decaps {}
  foreach other [$block getInsts] {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$obox yMax] <= $y0 || [$obox yMin] >= $y1 } {
      continue
    }
    if { [string match sg13g2_decap_* [[$other getMaster] getName]] } {
      lappend decaps $other
    } elseif { [$obox xMax] <= [$box xMin] } {
      set left [expr { max($left, [$obox xMax]) }]
    } elseif { [$obox xMin] >= [$box xMax] } {
      set right [expr { min($right, [$obox xMin]) }]
    } else {
      set right $left
    }
  }
  set width [[$db findMaster $target] getWidth]
  set x [$box xMin]
  if { $x + $width > $right } {
    set x [expr { $rx0 + (($right - $width - $rx0) / $site) * $site }]
  }
  if { $x < $left } {
    utl::warn FLW 977 "No room for $target at $inst_name."
    return 0
  }
  foreach decap $decaps {
    set dbox [$decap getBBox]
    if { [$dbox xMax] > $x && [$dbox xMin] < $x + $width } {
      odb::dbInst_destroy $decap
    }
  }
  replace_cell $inst_name $target
  $inst setLocation $x [lindex [$inst getLocation] 1]
  return 1
}

proc enlarge_gates { report } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set areas [gate_areas [concat $::env(TECH_LEF) $::env(SC_LEF)]]
  set enlarged 0
  dict for {pin factor} [violating_gates $report] {
    lassign $pin inst_name pin_name master
    if { ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive] || $kind eq "sg13g2_antennanp"
         || ![dict exists $areas $master/$pin_name] } {
      utl::warn FLW 977 "No larger gate for $inst_name/$pin_name ($master)."
      continue
    }
    set need [expr { 1.2 * $factor * [dict get $areas $master/$pin_name] }]
    set target ""
    foreach size {2 3 4 6 8 12 16} {
      set candidate ${kind}_$size
      if { $size > $drive && [$db findMaster $candidate] != "NULL" && [dict exists $areas $candidate/$pin_name]
           && [dict get $areas $candidate/$pin_name] >= $need && [lsearch $::env(DONT_USE_CELLS) $candidate] < 0 } {
        set target $candidate
        break
      }
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $target eq "" || $inst == "NULL" } {
      utl::warn FLW 977 "No larger gate for $inst_name/$pin_name ($master, ratio [format %.2f $factor] times its limit)."
      continue
    }
    if { ![place_wider $inst $target] } {
      continue
    }
    utl::info FLW 978 "$inst_name $master to $target for $pin_name at [format %.2f $factor] times its antenna ratio limit."
    incr enlarged
  }
  return $enlarged
}

set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas_rounds.log]
if { $violations > 0 && [enlarge_gates $::env(REPORTS_DIR)/5_5_eco_antennas_rounds.log] > 0 } {
  check_placement -verbose
  log_cmd detailed_route {*}$route_args
}

# A pin still over its ratio whose cell has no larger size gets a buffer ahead
# of it (antenna_buffers.tcl). In run gate4 two nets were left so: a hold
# delay cell at 3.17 times its Metal2 limit and a sg13g2_nand3_1 at 1.06 times.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas_buffers.log]
if { $violations > 0 } {
  source $::env(PROJECT_FLOW_DIR)/antenna_buffers.tcl
  global_route -start_incremental
  set buffered [buffer_antenna_gates [violating_gates $::env(REPORTS_DIR)/5_5_eco_antennas_buffers.log] \
    [gate_areas [concat $::env(TECH_LEF) $::env(SC_LEF)]]]
  global_route -end_incremental
  if { [llength $buffered] > 0 } {
    check_placement -verbose
    log_cmd detailed_route {*}$route_args
  }
}
# DRIVER BUFFER
# A driver with no stronger size of its kind gets a sg13g2_buf_4 beside it,
# which takes over the net and its loads, so the driver sees only the short net
# to the buffer. Returns the buffer's name, or nothing where the row is full.
proc buffer_driver { driver net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  while { [$block findInst "slew_buffer_$index"] != "NULL" } {
    incr index
  }
  set spot [free_spot $driver $master]
  if { [llength $spot] == 0 } {
    return ""
  }
  lassign $spot x y row
  set buffer [odb::dbInst_create $block $master "slew_buffer_$index"]
  set short [odb::dbNet_create $block "slew_buffered_$index"]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [$net getFirstOutput]
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  return [$buffer getName]
}

check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 970 "The ECO left nets unrouted."
}

# FILL
proc fill_and_write {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  report_design_area
  write_db $::env(RESULTS_DIR)/5_route.odb
}
fill_and_write
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# SLEW AND LOAD ON THE FINAL WIRES
# The passes of eco.tcl judge slew and load before this route, which can lay a
# net out much longer: in run gate5 a sg13g2_a21oi_1 came to drive 324.9 fF
# (limit 300) at 4.15 ns of slew, which took four SRAM read paths to -1.262 ns.
# The routed chip is therefore extracted here, and each net over its slew or
# load limit at the slow corner is repaired in the rounds below (in run gate6
# one sg13g2_a22oi_1 read 2.75 ns) before the router mends its pins; what is
# left is reported.
# The extraction drops the router's minimum-area patches from the wires (run
# gate7 wrote its database after it and lost 19,301 of them), so the database
# is written above first and written again only after a round changed it.
source $::env(PROJECT_FLOW_DIR)/antenna_buffers.tcl
if { ![info exists ::libraries_read] } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW_DIR)/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/dhub.sdc
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_extracted $::env(OBJECTS_DIR)/5_5_eco_route.spef slow
puts "Slew and load on the routed wires, before"
report_worst_slack -max -digits 3
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
puts $violations
# The fill cells leave the rows for the changes below, and return only where
# the database is written again.
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
# A driver is upsized in place, up to four times its drive, or buffered where
# its kind has no stronger size. Where the largest such size finds no room
# beside the driver, each smaller one that is still stronger is tried in turn
# (in run gate11 a sg13g2_buf_4 driving panel A's SRAM A_DIN[25] pins found no
# room for a buf_16, and the net kept 0.755 ns against 0.595). A net whose
# driver has no stronger size that fits, or that is still over its limit in a
# later round after its driver changed, is split: the loads over their limit
# move to a new sg13g2_buf_8 (or buf_4) on the way to them (split_net).
# Pads and macros keep their drivers; they are split alone. What no step
# brings within its limit is reported at the end.
set upsized {}
set ::eco_changes 0
set ::unrepaired [dict create]
set ::tried {}

proc stronger_sizes { master } {
  # The stronger sizes of the cell's kind up to four times its drive, largest first.
  if { ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive] || [string match *IOPad* $kind] } {
    return {}
  }
  set sizes {}
  foreach size {16 12 8 6 4 3 2} {
    set candidate ${kind}_$size
    if { $size > $drive && $size <= 4 * $drive && [[ord::get_db] findMaster $candidate] != "NULL"
         && [lsearch $::env(DONT_USE_CELLS) $candidate] < 0 } {
      lappend sizes $candidate
    }
  }
  return $sizes
}

proc upsize_driver { driver net } {
  # The largest stronger size that fits beside the driver. Returns 1 on a change.
  global upsized
  set master [[$driver getMaster] getName]
  foreach target [stronger_sizes $master] {
    if { [place_wider $driver $target] } {
      utl::info FLW 946 "[$driver getName] $master to $target for [$net getName]."
      lappend upsized [$driver getName]
      incr ::eco_changes
      return 1
    }
  }
  return 0
}

# SPLIT NET
# The given loads of a net move to a new buffer, placed at the free spot
# nearest to a point on the way from the driver to the loads' centre
# (free_spot, beside the placed core cell nearest to that point): halfway
# first, then 0.4, 0.6, 0.3, 0.7, 0.2 and 0.8 of the way, with each of the
# given masters in turn, strongest first. In a trial on the route stage's
# database at cad34d7, after that round's other repairs, the halfway point of
# panel C's pixel clock chain (clock_repeated_421) found no room for a
# sg13g2_buf_16. The old net's wires are destroyed, so the router routes both
# nets again. Returns the buffer's name, or nothing where no spot was found.
proc split_net { net loads masters } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength $loads] == 0 } {
    return ""
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr { $sum_x / [llength $loads] }]
  set center_y [expr { $sum_y / [llength $loads] }]
  set cells {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if { [$inst_master isCore] && ![regexp {^sg13g2_(decap|fill)_} [$inst_master getName]] } {
      lappend cells $inst {*}[$inst getLocation]
    }
  }
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
      set target_x [expr { $driver_x + ($center_x - $driver_x) * $fraction }]
      set target_y [expr { $driver_y + ($center_y - $driver_y) * $fraction }]
      set nearest ""
      set best 0
      foreach { inst x y } $cells {
        set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
        if { $nearest eq "" || $distance < $best } {
          set nearest $inst
          set best $distance
        }
      }
      if { $nearest eq "" } {
        return ""
      }
      set spot [free_spot $nearest $master]
      if { [llength $spot] } {
        break
      }
    }
    if { [llength $spot] } {
      break
    }
  }
  if { [llength $spot] == 0 } {
    return ""
  }
  lassign $spot x y row
  set index 0
  while { [$block findInst "slew_repeater_$index"] != "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "slew_repeater_$index"]
  set repeated [odb::dbNet_create $block "slew_repeated_$index"]
  $repeated setSigType [$net getSigType]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $repeated
  foreach load $loads {
    $load disconnect
    $load connect $repeated
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr ::eco_changes
  return "[$buffer getName] ($master_name, [format %.1f [expr { 100 * $fraction }]]% of the way)"
}

# A net over a slew or load limit: its driver is upsized where it has not been
# changed yet and a stronger size fits, buffered beside it where its kind has
# no stronger size, and otherwise the loads over their limit are split off
# behind a sg13g2_buf_8. A load limit alone (no load pin over) is met by the
# driver's size or the buffer beside it.
proc strengthen { driver net { loads {} } } {
  global upsized
  set master [[$driver getMaster] getName]
  set fresh [expr { [lsearch $upsized [$driver getName]] < 0 }]
  if { $fresh && [upsize_driver $driver $net] } {
    return
  }
  if { $fresh && [llength [stronger_sizes $master]] == 0 && [regexp {^sg13g2_} $master]
       && ![string match *IOPad* $master] && [llength $loads] == 0 } {
    set buffer [buffer_driver $driver $net]
    if { $buffer ne "" } {
      utl::info FLW 947 "$buffer after [$driver getName] ($master) on [$net getName]."
      lappend upsized [$driver getName]
      incr ::eco_changes
      return
    }
  }
  if { [llength $loads] } {
    set buffer [split_net $net $loads {sg13g2_buf_8 sg13g2_buf_4}]
    if { $buffer ne "" } {
      utl::info FLW 949 "$buffer takes [llength $loads] loads over their limit off [$net getName] ([$driver getName], $master)."
      return
    }
  }
  utl::warn FLW 945 "No stronger cell, no room for a buffer and no split at [$driver getName] ($master) on [$net getName]."
  dict set ::unrepaired [$net getName] "[$driver getName] ($master)"
  lappend ::tried [$driver getName]
}

# NETS OVER THEIR SLEW OR LOAD LIMIT
# Parsed from report_check_types: each violating pin's net, with the load pins
# over their limit. The report prints bus indices of hierarchical names bare,
# the database keeps them escaped (u_core.g_panel\[0\]...), and an SRAM pin's
# name carries its own index after the slash.
proc find_iterm { inst_name pin_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 966 "No instance $inst_name in the database."
  }
  return [$inst findITerm $pin_name]
}

proc over_limit_nets {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set iterm [find_iterm $inst_name $pin_name]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets $name] } {
      dict set nets $name {}
    }
    if { [$iterm isInputSignal] && [lsearch [dict get $nets $name] $iterm] < 0 } {
      dict lappend nets $name $iterm
    }
  }
  return $nets
}

proc repair_over_limit { nets } {
  set block [ord::get_db_block]
  dict for {name loads} $nets {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    if { [llength $loads] == 0 } {
      # Over a load limit alone: a split takes every load off the driver.
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
    }
    if { $output == "NULL" } {
      utl::warn FLW 945 "No repair for $name, which no cell drives."
      dict set ::unrepaired $name "no driving cell"
      continue
    }
    if { [[[$output getInst] getMaster] isBlock] || [[[$output getInst] getMaster] isPad] } {
      # A macro or pad output keeps its driver; its loads over the limit are split off.
      set buffer [split_net $net $loads {sg13g2_buf_8 sg13g2_buf_4}]
      if { $buffer ne "" } {
        utl::info FLW 949 "$buffer takes [llength $loads] loads over their limit off $name (macro or pad driver)."
      } else {
        utl::warn FLW 945 "No repair for $name, driven by a macro or pad."
        dict set ::unrepaired $name "macro or pad"
      }
      continue
    }
    strengthen [$output getInst] $net $loads
  }
}

# CLOCK SLEW ON THE FINAL WIRES
# The repeater chains of the tree are spaced on placed distances
# (clock_repeaters.tcl), and the reroute above can lay a chain's wire out
# longer or lower: in run gate11 two sg13g2_buf_16 repeaters about 215 um
# below their drivers read 170.4 and 161.1 ps at the typical corner (limit
# 150 ps, the own clock-slew check). Every pin of the tree is therefore read
# here on the extracted final wires, from the register and macro clock pins
# back through the buffers, inverters, multiplexers and clock gates, as the
# own check reads it. This session times the slow corner alone, so the bound
# is ECO_CLOCK_SLEW_BOUND at the slow corner: in run gate11 the worst tree pin
# read 221.4 ps at the slow corner against 170.4 ps at the typical one, 1.30
# times, and the bound of 0.175 ns stands for about 135 ps at the typical
# corner. The driver of a net with a load pin over the bound becomes a
# sg13g2_buf_16 where it is a smaller buffer and one fits; a net whose driver
# cannot grow, or that is still over in a later round, has its loads over the
# bound split off behind a new sg13g2_buf_16 (or buf_8) on the way to them.
# The tree pins are the register and macro clock pins and the listed inputs
# of the tree's cells (::tree_pins, keyed by the database's pin), as the own
# check reads them; a tree net's other loads, such as the scan input of the
# register after a clock divider, are not tree pins.
proc tree_inputs { master } {
  if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    return {A}
  } elseif { [string match sg13g2_mux2_* $master] } {
    return {A0 A1}
  } elseif { [string match sg13g2_mux4_* $master] } {
    return {A0 A1 A2 A3}
  } elseif { [string match sg13g2_*lgcp_* $master] } {
    return {CLK}
  }
  return {}
}

proc clock_tree_nets {} {
  set nets {}
  set waiting {}
  set ::tree_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::tree_pins $iterm 1
    lappend waiting [$iterm getNet]
  }
  set seen [dict create]
  while { [llength $waiting] } {
    set waiting [lassign $waiting net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    foreach input [tree_inputs [[[$driver getInst] getMaster] getName]] {
      set iterm [[$driver getInst] findITerm $input]
      dict set ::tree_pins $iterm 1
      lappend waiting [$iterm getNet]
    }
  }
  return $nets
}

proc clock_pins_over { bound } {
  # Nets of the tree with the load pins over the bound, and the worst pin.
  set over [dict create]
  set worst 0.0
  set worst_pin ""
  foreach net [clock_tree_nets] {
    foreach iterm [$net getITerms] {
      if { ![dict exists $::tree_pins $iterm] } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin eq "NULL" || $pin eq "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        continue
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if { $slew > $bound } {
        dict lappend over [$net getName] $iterm
      }
    }
  }
  return [list $over $worst $worst_pin]
}

proc repair_clock_slew { bound } {
  global upsized
  set block [ord::get_db_block]
  lassign [clock_pins_over $bound] over worst worst_pin
  utl::info FLW 951 "Worst clock tree pin [format %.3f $worst] ns at $worst_pin at the slow corner, [dict size $over] tree nets with a pin over [format %.3f $bound] ns."
  dict for {name loads} $over {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    set fresh [expr { $output != "NULL" && [lsearch $upsized [[$output getInst] getName]] < 0 }]
    if { $fresh && [regexp {^sg13g2_buf_(\d+)$} [[[$output getInst] getMaster] getName] -> drive] && $drive < 16
         && [place_wider [$output getInst] sg13g2_buf_16] } {
      utl::info FLW 952 "[[$output getInst] getName] sg13g2_buf_$drive to sg13g2_buf_16 for tree net $name."
      lappend upsized [[$output getInst] getName]
      incr ::eco_changes
      continue
    }
    set buffer [split_net $net $loads {sg13g2_buf_16 sg13g2_buf_8}]
    if { $buffer ne "" } {
      utl::info FLW 953 "$buffer takes [llength $loads] tree pins over the bound off $name."
      if { $output != "NULL" } {
        lappend upsized [[$output getInst] getName]
      }
    } else {
      utl::warn FLW 954 "No repair for tree net $name: no room for a repeater."
      dict set ::unrepaired $name "clock tree"
    }
  }
  return [dict size $over]
}

# SETUP ON THE FINAL WIRES
# A net can also come out long without passing a limit: in run gate8 an
# sg13g2_o21ai_1 of panel C's reader came to drive 161 fF at 2.40 ns of slew,
# under its limit, and took func setup to -0.162 ns where the ECO passes had
# read +0.095 ns. In run gate9 the worst path, at -0.559 ns, ran through an
# sg13g2_inv_1 on 66 fF and two sg13g2_nand2_1 on 43 and 46 fF at 0.41 to
# 0.46 ns, which a bound of 0.6 ns had let pass. On each path of the func
# constraints less than ECO_SETUP_MARGIN from failing, every cell output over
# 0.3 ns of slew therefore gets a stronger driver in the same way; hold delay
# cells keep theirs.
proc setup_paths {} {
  return [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
}

proc strengthen_setup_paths { paths } {
  global upsized
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew eq "" || $slew <= 0.3 } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial]
           || [[$iterm getNet] getSigType] eq "CLOCK"
           || [string match sg13g2_dly* [[[$iterm getInst] getMaster] getName]]
           || [lsearch $upsized [[$iterm getInst] getName]] >= 0
           || [lsearch $::tried [[$iterm getInst] getName]] >= 0 } {
        continue
      }
      strengthen [$iterm getInst] [$iterm getNet]
    }
  }
}

# ROUNDS
# Each round repairs the nets over a slew or load limit, the tree pins over the
# clock bound and the paths within the setup margin, the router mends the
# changed pins and nets, and the chip is extracted again. The rounds stop when
# a round finds nothing to change, after the third round at most.
set bound $::env(ECO_CLOCK_SLEW_BOUND)
for { set round 1 } { $round <= 3 } { incr round } {
  set changes $::eco_changes
  set ::unrepaired [dict create]
  global_route -start_incremental
  set nets [over_limit_nets]
  utl::info FLW 950 "Round $round: [dict size $nets] nets over a slew or load limit on the routed wires."
  repair_over_limit $nets
  repair_clock_slew $bound
  set paths [setup_paths]
  utl::info FLW 948 "Round $round: [llength $paths] endpoints within [format %.2f $::env(ECO_SETUP_MARGIN)] ns of a setup miss on the routed wires."
  strengthen_setup_paths $paths
  global_connect
  global_route -end_incremental
  if { $::eco_changes == $changes } {
    break
  }
  check_placement -verbose
  log_cmd detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 970 "The ECO left nets unrouted."
  }
  fill_and_write
  read_extracted $::env(OBJECTS_DIR)/5_5_eco_route.spef slow
  puts "Slew, load and setup on the routed wires, after round $round, $::eco_changes changes in all"
  report_worst_slack -max -digits 3
  report_check_types -max_slew -max_capacitance -violators
  foreach inst [$block getInsts] {
    if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

# WHAT IS LEFT
# The last state of the database is the one written above (or the route's,
# where no round changed anything); it is read once more for the report.
set left_nets [over_limit_nets]
lassign [clock_pins_over $bound] left_clock worst worst_pin
utl::info FLW 955 "Left: [dict size $left_nets] nets over a slew or load limit, [dict size $left_clock] tree nets over [format %.3f $bound] ns at the slow corner (worst [format %.3f $worst] ns at $worst_pin)."
dict for {name loads} $left_nets {
  utl::warn FLW 956 "Still over a slew or load limit: $name."
}
dict for {name loads} $left_clock {
  utl::warn FLW 957 "Still over the clock slew bound: tree net $name."
}
