# POST-ROUTE ECO, ONE MODE A SESSION
# Each pass reads the working database, extracts its own parasitics, and
# repairs slew, load and setup (ECO_REPAIR design) or hold against the
# constraints of one mode (ECO_MODE) at the corners in CORNERS. The new and
# resized cells go where decap cells are removed for them, and the touched nets
# lose their wires and get new guides. eco_route.tcl then routes those nets in
# detail and keeps the other wires.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/5_4_eco.odb
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FILL
# Fill cells are placed again after routing. Removed later, they upset the
# estimator's state (EST-0104). remove_fillers would take the decap cells
# too, since the kit's LEF makes them spacers as well.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

set mode $::env(ECO_MODE)
set corners $::env(CORNERS)
set block [ord::get_db_block]

# CONSTRAINTS OF ONE MODE
set ::clock_tree_built 1
set constraints $::env(PROJECT_DIR)/constraints
if { $mode in {func mbist} } {
  read_sdc $constraints/dhub.sdc
  read_sdc $constraints/$mode.sdc
} else {
  read_sdc $constraints/$mode.sdc
  read_sdc $constraints/test.sdc
}
set_propagated_clock [all_clocks]

# With the slow and the fast corner in one session, a divided clock carries
# the slow corner's latency up to its divider at the fast corner too (see
# hold.tcl). HOLD_SKIP names the capture clocks that a pass leaves out.
set skipped [expr { [info exists ::env(HOLD_SKIP)] ? $::env(HOLD_SKIP) : "" }]
if { [llength $skipped] > 0 } {
  set_false_path -hold -to [get_clocks $skipped]
}
if { $::env(ECO_REPAIR) eq "hold" } {
  source $::env(PROJECT_FLOW_DIR)/link_window.tcl
  link_window $mode $constraints $skipped
}

# The nets from the pads to the bond pads carry the board's load, which no
# buffer inside the ring can take over.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net != "NULL" && ![$net isSpecial] } {
    set_dont_touch [sta::find_net [$net getName]]
  }
}

# PARASITICS
source $::env(PROJECT_FLOW_DIR)/fastroute.tcl
source $::env(PROJECT_FLOW_DIR)/clock_layers.tcl

# The nets over their slew or load limit after routing run around the SRAMs,
# up to twice their Steiner length, and the resizer sizes its buffers by the
# estimated wire. A design pass therefore estimates twice the platform's wire
# resistance and capacitance per micron. The estimator takes no new values
# once the extracted parasitics are in.
if { $::env(ECO_REPAIR) eq "design" } {
  set scene [sta::cmd_scene]
  set resistance [sta::resistance_sta_ui [expr { [est::wire_signal_resistance $scene] * 1e-6 }]]
  set capacitance [sta::capacitance_sta_ui [expr { [est::wire_signal_capacitance $scene] * 1e-6 }]]
  set_wire_rc -signal -resistance [expr { 2 * $resistance }] -capacitance [expr { 2 * $capacitance }]
}

# Routed nets are extracted once, as sign-off extracts them (extract.tcl). The
# placement estimate ahead of it only sets up the estimator, which crashes on a
# single net before a first whole run.
estimate_parasitics -placement
source $::env(PROJECT_FLOW_DIR)/extract.tcl
read_extracted $::env(OBJECTS_DIR)/5_4_eco_${mode}.spef $corners

# Nets that an earlier pass changed have no wires yet. They get a placement
# estimate, as do the nets that the repairs below change.
est::set_parasitics_src placement
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

puts "ECO $::env(ECO_REPAIR) $mode corners $corners, before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# STATE BEFORE REPAIR
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

global_route -start_incremental

# REPAIR
# A design pass repairs slew and load at the slow corner. The SRAM inputs'
# limits at the typical and fast corners are 80% and 64% of the slow one, but
# their slews there are about 59% and 34% of the slow ones (run preeco), so
# the slow corner binds. The margins (25% on slew, 20% on load) cover the full
# reroute, which lays every net out again: at 10%, run close2 left one
# o21ai_1 output at 2.539 ns against its 2.507 ns limit after the reroute had
# lengthened its net. The antenna diodes beside the loads of an SRAM output
# count as load. Hold passes
# follow in sessions of their own, which see the new nets at their plain
# estimate.
if { $::env(ECO_REPAIR) eq "resize" } {
  # DRIVERS FIRST
  # A buffer that the resizer puts on a net across a macro is placed beside
  # the macro, and its new net then crosses the macro on Metal5 and TopMetal1
  # among the supply straps (run base: 27 shorts that the router never
  # cleared). Each pin over its slew or load limit is therefore mended at its
  # driver first, which is upsized up to four times its drive where its kind
  # allows. The design pass that follows, in a session of its own since the
  # estimator refuses a resized net with extracted parasitics (EST-0104),
  # buffers what is left, mostly SRAM outputs, whose loads lie on their own
  # side of the macro.
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set mended [dict create]
  set resized 0
  foreach line [split $violations \n] {
    if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 966 "No instance $inst_name in the database."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net == "NULL" || [$net isSpecial] || [dict exists $mended [$net getName]] } {
      continue
    }
    dict set mended [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if { [regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive] && ![string match *IOPad* $kind] } {
      set target ""
      foreach size {2 4 8 16} {
        if { $size > $drive && $size <= 4 * $drive && [[ord::get_db] findMaster ${kind}_$size] != "NULL" } {
          set target ${kind}_$size
        }
      }
      if { $target ne "" } {
        replace_cell [$driver_inst getName] $target
        incr resized
      }
    }
  }
  utl::info FLW 965 "$resized drivers upsized."
} elseif { $::env(ECO_REPAIR) eq "design" } {
  # DIODES AS FANOUT
  # The resizer counts antenna diodes as fanout, and sign-off counts only the
  # other loads. A net over the limit of 8 through its diodes alone is held
  # from this repair, because a sg13g2_buf_1 that it put behind six diodes on
  # a link_data net left capture setup at -0.577 ns (run close).
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
          incr diodes
        }
      }
    }
    if { $loads > 8 && $loads - $diodes <= 8 } {
      set sta_net [sta::find_net [$net getName]]
      set_dont_touch $sta_net
      lappend held $sta_net
    }
  }
  utl::info FLW 969 "[llength $held] nets over the fanout limit through antenna diodes alone held from repair."

  repair_design -slew_margin 25 -cap_margin 20 -verbose
  foreach sta_net $held {
    unset_dont_touch $sta_net
  }

  # SRAM INPUT DRIVERS
  # A net that the ECO touches is routed again, and a net into an SRAM that
  # skirts the macros can come back much longer (one data net grew from 259 to
  # 448 um). The driver of every SRAM input slewing above half the inputs'
  # slow limit of 0.595 ns is upsized to a drive of 4 where its kind has one.
  set upsized 0
  foreach sram [$block getInsts] {
    if { [[$sram getMaster] getName] ne $::env(SRAM_MASTER) } {
      continue
    }
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [$net getFirstOutput] == "NULL" } {
        continue
      }
      set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] < 0.3 } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if { ![regexp {^(.*)_(\d+)$} [[$driver getMaster] getName] -> kind drive] || $drive >= 4 } {
        continue
      }
      foreach size {4 2} {
        if { $size > $drive && [[ord::get_db] findMaster ${kind}_$size] != "NULL" } {
          replace_cell [$driver getName] ${kind}_$size
          incr upsized
          break
        }
      }
    }
  }
  utl::info FLW 963 "$upsized SRAM input drivers upsized."

  # SETUP
  # The routed chip can miss setup on the MBIST compare paths (u_mbist
  # expect_one to fail, -0.123 ns at sign-off on the rebuild's routed
  # database), which no pass before routing saw. Setup is repaired here with
  # a margin for the new wires and the neighbours that the router moves
  # around them, and the wires that the repair changes are estimated at twice
  # their RC (above).
  source $::env(PROJECT_FLOW_DIR)/port_nets.tcl
  hold_port_nets
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  release_port_nets
} else {
  # The hold margin covers the new wires and the neighbours that the router
  # moves; with every net laid out afresh, hold moved by up to 0.08 ns on an
  # earlier rebuild. With
  # the slow corner loaded, the setup margin keeps hold buffers off the paths
  # whose setup they would break: a fast-corner pass alone had put them on the
  # MBIST compare path and left it at -0.244 ns after the route.
  # The scan inputs run 600 to 2,200 um from their link_data pads to the chain
  # heads, and in run gate8 one of them lost 0.157 ns of hold between its pass
  # and sign-off. Shift setup has the 20 ns half cycle to spare, so shift
  # hold takes a larger margin.
  set hold_margin $::env(ECO_HOLD_MARGIN)
  if { $mode eq "shift" } {
    set hold_margin $::env(ECO_HOLD_MARGIN_SHIFT)
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# ROOM FOR NEW AND RESIZED CELLS
# Decap fills every row gap. Each new or resized cell is placed in the run of
# touching decap cells nearest to it that is wide enough, and only the decap
# cells under it are removed. The other cells are locked for the legality
# check, so that none of them moves.
set changed {}
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [$inst getMaster] } {
    lappend changed $inst
    dict set moving $name 1
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}
set decaps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend decaps_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# A run is a list of abutting decap cells.
proc decap_runs { decaps gap } {
  set runs {}
  set run {}
  foreach decap [lsort -integer -index 0 $decaps] {
    if { [llength $run] && [lindex $run end 1] + $gap <= [lindex $decap 0] } {
      lappend runs $run
      set run {}
    }
    lappend run $decap
  }
  if { [llength $run] } {
    lappend runs $run
  }
  return $runs
}

set gap $site_width
set runs_by_row [dict create]
dict for {row_y decaps} $decaps_by_row {
  dict set runs_by_row $row_y [decap_runs $decaps $gap]
}

set removed 0
foreach inst $changed {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  dict for {row_y runs} $runs_by_row {
    set dy [expr { abs($row_y - $y) }]
    if { [llength $best] && $dy >= [lindex $best 0] } {
      continue
    }
    foreach run $runs {
      set low [lindex $run 0 0]
      set high [lindex $run end 1]
      if { $high - $low < $width } {
        continue
      }
      set target [expr { min(max($x, $low), $high - $width) }]
      set target [expr { $low + ($target - $low) / $site_width * $site_width }]
      set cost [expr { $dy + abs($target - $x) }]
      if { ![llength $best] || $cost < [lindex $best 0] } {
        set best [list $cost $row_y $target]
      }
    }
  }
  if { ![llength $best] } {
    utl::error FLW 960 "No decap run is wide enough for [$inst getName]."
  }

  lassign $best cost row_y target
  set kept {}
  foreach decap [dict get $decaps_by_row $row_y] {
    lassign $decap low high decap_inst
    if { $high > $target && $low < $target + $width } {
      odb::dbInst_destroy $decap_inst
      incr removed
    } else {
      lappend kept $decap
    }
  }
  dict set decaps_by_row $row_y $kept
  dict set runs_by_row $row_y [decap_runs $kept $gap]
  $inst setOrient [dict get $orients $row_y]
  $inst setLocation $target $row_y
  $inst setPlacementStatus PLACED
}
utl::info FLW 961 "[llength $changed] new or resized cells, $removed decap cells removed for them."

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every net whose pins changed, or that touches a new or resized cell, loses
# its wires, so that the next pass extracts none that are stale and the
# incremental global route gives it new guides.
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]) } {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 "[dict size $reroute] nets to reroute."

# A rerouted net whose pins lie on both sides of a macro must cross it among
# the supply straps.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    lappend macro_boxes [$inst getBBox]
  }
}
set crossing 0
dict for {name net} $reroute {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    continue
  }
  foreach box $macro_boxes {
    if { [tcl::mathfunc::min {*}$ys] < [$box yMin] && [tcl::mathfunc::max {*}$ys] > [$box yMax]
         && [tcl::mathfunc::min {*}$xs] < [$box xMax] && [tcl::mathfunc::max {*}$xs] > [$box xMin] } {
      utl::warn FLW 967 "Rerouted net $name crosses a macro."
      incr crossing
      break
    }
  }
}
utl::info FLW 968 "$crossing rerouted nets cross a macro."

global_route -end_incremental

puts "ECO $::env(ECO_REPAIR) $mode corners $corners, after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
write_db $database
