# SCAN STITCHING BY LOCATION
# Chain k runs from the link_data[k] pad input on the west edge to the
# pc_data[k] port register, through the scan flops of the k-th slice of the
# core from the west. A chain starts with its falling-edge flops (link
# capture, forwarded clocks), so no falling-edge flop follows a rising-edge
# one and no lockup latch is needed. The pad input also feeds the link
# capture registers, which keep their D connection.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set scan_masters [lmap {plain scan} $::env(SCAN_FLOP_MAP) { set scan }]

proc port_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 960 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 961 "Port $port has no pad."
}

proc pin_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Count inverters back from a clock pin through buffers.
proc falling_edge { inst } {
  set inversions 0
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { $inversions % 2 }]
}

# Follow a clock pin back through buffers, inverters and clock gates and
# tell whether it comes from the core clock's pad.
proc on_core_clock { inst core_clock } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    if { $net eq $core_clock } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# SCAN ENABLE
# Synthesis merges test_mode AND the link_ctl pad input into the clock gates'
# enable logic, so no scan enable net survives. The flow builds it again
# from the two pad inputs with one AND gate beside the link_ctl pad.
set test_mode [pin_net $block [port_pad $block test_mode] p2c]
set de_input [pin_net $block [port_pad $block link_ctl] p2c]
set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_enable_and]
set scan_en [odb::dbNet_create $block scan_enable]
[$and_gate findITerm A] connect $test_mode
[$and_gate findITerm B] connect $de_input
[$and_gate findITerm X] connect $scan_en
set pad_box [[port_pad $block link_ctl] getBBox]
$and_gate setLocation [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 20] }] [$pad_box yMin]
$and_gate setPlacementStatus PLACED
utl::info FLW 963 "Scan enable [$scan_en getName] from [$test_mode getName] and [$de_input getName]."

# CHAIN ENDS
set heads {}
set tails {}
for { set k 0 } { $k < $chains } { incr k } {
  lappend heads [pin_net $block [port_pad $block "link_data\[$k\]"] p2c]
  set net [[[port_pad $block "pc_data\[$k\]"] findITerm c2p] getNet]
  set tail "NULL"
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set inst [[$net getFirstOutput] getInst]
    if { [[$inst getMaster] getName] in $scan_masters } {
      set tail $inst
      break
    }
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if { $tail == "NULL" } {
    utl::error FLW 964 "pc_data\[$k\] is not driven by a scan flop."
  }
  lappend tails $tail
}

# SCAN FLOPS BY SLICE
set core_clock [[[port_pad $block clk] findITerm p2c] getNet]
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $scan_masters && $inst ni $tails && ![$inst isDoNotTouch] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [falling_edge $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set band [ord::microns_to_dbu 100]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set k 0 } { $k < $chains } { incr k } {
  set slice [lrange $flops [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]

  # falling-edge flops first, then a serpentine from north to south
  set falling [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 3 $slice 1]]
  set rising {}
  foreach flop [lsearch -all -inline -index 3 $slice 0] {
    lassign $flop inst x y
    set row [expr { -($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend rising [list $inst $row $key]
  }
  set rising [lsort -integer -index 2 $rising]
  set rising [lmap flop [lsort -integer -index 1 $rising] { lindex $flop 0 }]

  # The register ahead of the port register is a core clock one. In func the
  # scan data pin keeps its setup check, and a link or SPI register there
  # would make an untimed crossing into the panel clock.
  for { set index [expr { [llength $rising] - 1 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $rising $index]
    if { [on_core_clock $inst $core_clock] } {
      set rising [concat [lreplace $rising $index $index] [list $inst]]
      break
    }
  }
  set order [concat [lmap flop $falling { lindex $flop 0 }] $rising [list [lindex $tails $k]]]

  set previous [lindex $heads $k]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set previous [pin_net $block $inst Q]
  }
  puts $report "chain $k: [llength $order] flops ([llength $falling] falling-edge),\
    [[lindex $heads $k] getName] to [[lindex $tails $k] getName]"
}
close $report
utl::info FLW 965 "Stitched $chains chains over [expr { $count + $chains }] scan flops."
