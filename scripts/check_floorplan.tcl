# FLOORPLAN AND SCAN CHECKS
# Holds a placed database and the flow settings to the floorplan and scan
# targets. Run through the flow's environment (make check-floorplan), with
# CHECK_ODB naming the database.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
puts "Checking $::env(CHECK_ODB)"

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um { value } {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# UTILISATION
# Fill and decap cells are left out, as in sign-off's figure.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && [$master getType] ne "CORE_SPACER" \
    && ![string match sg13g2_decap_* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set utilisation [expr { ($cell_area + $macro_area) / $core_area }]
puts [format "Utilisation %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr { 100 * $utilisation }] [expr { $cell_area / 1e6 }] [expr { $macro_area / 1e6 }] \
  [expr { $core_area / 1e6 }]]
if { $utilisation > $::env(PLACED_UTILISATION_MAX) } {
  fail "utilisation above $::env(PLACED_UTILISATION_MAX)"
}

# KEEP-OUT
set site [[lindex [$block getRows] 0] getSite]
set edge [expr { min([$core dx], [$core dy]) }]
set keepout_x [expr { [$core xMax] - int($::env(KEEPOUT_FRACTION) * $edge) + [$site getWidth] }]
set keepout_y [expr { [$core yMax] - int($::env(KEEPOUT_FRACTION) * $edge) + [$site getHeight] }]
proc in_keepout { box } {
  global keepout_x keepout_y core
  return [expr { [$box xMax] > $keepout_x && [$box yMax] > $keepout_y \
    && [$box xMin] < [$core xMax] && [$box yMin] < [$core yMax] }]
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [in_keepout [$inst getBBox]] } {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if { [in_keepout [$row getBBox]] } {
    fail "row [$row getName] runs into the keep-out"
  }
}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if { $layer in $keepout_layers && [in_keepout $wire] } {
        fail "[$net getName] has a $layer shape in the keep-out at [um [$wire xMin]] [um [$wire yMin]]"
      }
    }
  }
  # Routed wires are read point by point; a wire that enters the keep-out
  # has a point in it, since the keep-out sits in the core's corner.
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for { set op [$decoder next] } { $op != $odb::dbWireDecoder_END_DECODE } { set op [$decoder next] } {
      if { $op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT } {
        continue
      }
      lassign [$decoder getPoint] x y
      if { [[$decoder getLayer] getName] in $keepout_layers && $x > $keepout_x && $y > $keepout_y \
        && $x < [$core xMax] && $y < [$core yMax] } {
        fail "[$net getName] is routed through the keep-out"
        break
      }
    }
  }
}
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "the keep-out has no $layer routing obstruction"
  }
}

# PAD SIDES
source $::env(PROJECT_FLOW_DIR)/pad_plan.tcl
set plan [pad_instances $pad_order $supply_masters]
set die [$block getDieArea]
set ring [ord::microns_to_dbu [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) }]]
dict for { edge names } $plan {
  set core_supplies 0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set side [expr { $x < $ring ? "west" : $x > [$die xMax] - $ring ? "east" : \
      $y < $ring ? "south" : $y > [$die yMax] - $ring ? "north" : "core" }]
    if { $side ne $edge } {
      fail "pad $name is on the $side side, not $edge"
    }
    if { [regexp {^sg13g2_IOPad(Vdd|Vss)$} [[[$block findInst $name] getMaster] getName]] } {
      incr core_supplies
    }
  }
  puts "Edge $edge: [llength $names] pads, $core_supplies core supply pads"
  if { $core_supplies == 0 } {
    fail "no core supply pad on the $edge edge"
  }
}

# PAD MASTERS
# Every panel pad drives the 10 pF board load through an output pad, whose
# tables reach 15 pF; the kit tables its bidirectional pads only to 10 pF in
# total. Inputs, scan access among them, use input pads.
set pad_masters {
  {link_*} sg13g2_IOPadIn
  {clk} sg13g2_IOPadIn
  {rst_n} sg13g2_IOPadIn
  {test_mode} sg13g2_IOPadIn
  {spi_sclk} sg13g2_IOPadIn
  {spi_cs_n} sg13g2_IOPadIn
  {spi_mosi} sg13g2_IOPadIn
  {irq} sg13g2_IOPadOut4mA
  {spi_miso} sg13g2_IOPadTriOut4mA
  {p[abc]_*} sg13g2_IOPadOut16mA
}
# The port nets reach the pad cells through the bond pads, and the pad ring
# marks them special, so every port net is read.
set signal_pads 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set pads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      lappend pads [[$iterm getInst] getMaster]
    }
  }
  set expected ""
  foreach { pattern master } $pad_masters {
    if { [string match $pattern $port] } {
      set expected $master
      break
    }
  }
  if { $expected eq "" } {
    fail "port $port has no pad master in the plan"
  } elseif { [llength $pads] != 1 } {
    fail "port $port reaches [llength $pads] pads"
  } elseif { [[lindex $pads 0] getName] ne $expected } {
    fail "port $port is on a [[lindex $pads 0] getName], not a $expected"
  } else {
    incr signal_pads
  }
}
puts "Pad masters: $signal_pads of $signal_ports signal ports on their planned pad cells"
if { $signal_ports == 0 } {
  fail "no signal port found for the pad master check"
}

# MACROS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] ni {R0 MX} } {
    fail "[$inst getName] is placed [$inst getOrient], not R0 or MX"
  }
}

# SCAN CHAINS
# Each chain is traced from the link_data pad input through the SCD pins to the
# register that drives the pc_data pad. The pad input also feeds the link
# capture registers' D pins, which the trace passes over.
set chain_count 0
set lengths {}
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set head "NULL"
  foreach iterm [[[$block findBTerm "link_data\[$k\]"] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set head [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set length 0
  set net $head
  set last "NULL"
  # Hold repair puts buffers and delay cells between the registers.
  while { $net != "NULL" && $length < 100000 } {
    set next "NULL"
    set nets [list $net]
    for { set depth 0 } { $depth < 64 && $next == "NULL" && [llength $nets] > 0 } { incr depth } {
      set next_nets {}
      foreach hop $nets {
        foreach iterm [$hop getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if { [[$iterm getMTerm] getName] eq "SCD" } {
            set next [$iterm getInst]
          } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master] } {
            lappend next_nets [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      set nets $next_nets
    }
    if { $next == "NULL" } {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  # Repair buffers may stand between the last register and its pad.
  set tail_ok 0
  set nets {}
  if { $last != "NULL" } {
    set nets [list [[$last findITerm Q] getNet]]
  }
  for { set depth 0 } { $depth < 64 && [llength $nets] > 0 } { incr depth } {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "c2p" } {
          foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
            if { [$bterm getName] eq "pc_data\[$k\]" } {
              set tail_ok 1
            }
          }
        } elseif { $pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend next_nets [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next_nets
  }
  if { $length > 0 } {
    incr chain_count
    lappend lengths $length
    if { !$tail_ok } {
      fail "chain $k does not end on the pc_data\[$k\] port register"
    }
  }
}
if { $chain_count > 0 } {
  puts "Scan chains: $chain_count, lengths $lengths"
  if { $chain_count != $::env(SCAN_CHAINS) } {
    fail "$chain_count scan chains, not $::env(SCAN_CHAINS)"
  }
} else {
  puts "Scan chains: not stitched yet"
}

# SPARE DISTANCE
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_*_tie [$inst getName]] && [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    lappend spares [list $x $y]
  }
}
if { [llength $spares] > 0 } {
  set limit [ord::microns_to_dbu $::env(SPARE_DISTANCE_MAX)]
  set worst 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set nearest 1e18
    foreach spare $spares {
      lassign $spare sx sy
      set nearest [expr { min($nearest, int(hypot($x - $sx, $y - $sy))) }]
    }
    set worst [expr { max($worst, $nearest) }]
  }
  puts "Spare groups: [llength $spares], farthest cell [um $worst] um from one"
  if { $worst > $limit } {
    fail "a cell lies [um $worst] um from the nearest spare group"
  }
} else {
  puts "Spare groups: not placed yet"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set lock [open $::env(PROJECT_DIR)/signoff/dhub.limits.toml]
regexp {top_layer *= *"([^"]+)"} [read $lock] -> top_layer
close $lock
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend layers [$layer getName]
  }
}
set top_index [lsearch $layers $top_layer]
if { [lsearch $layers $::env(MIN_ROUTING_LAYER)] < [lsearch $layers Metal1] \
  || [lsearch $layers $::env(MAX_ROUTING_LAYER)] > $top_index } {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) exceed Metal1 to $top_layer"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for { set op [$decoder next] } { $op != $odb::dbWireDecoder_END_DECODE } { set op [$decoder next] } {
    if { [lsearch $layers [[$decoder getLayer] getName]] > $top_index } {
      fail "[$net getName] is routed above $top_layer"
      break
    }
  }
}
puts "Routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top allowed $top_layer"

if { $failures > 0 } {
  puts "check-floorplan: $failures failures"
  exit 1
}
puts "check-floorplan: all checks passed"
