# LINK CAPTURE ON THE FALLING EDGE
# The link_clk pad passes a falling edge about 0.7 ns later than a rising one
# at the slow corner, so the falling-edge capture registers of the link
# receiver sat that much behind the rest of the link tree. Their own clock
# inverters leave the leaf buffers, and the registers are clocked in groups
# of up to 8 by one inverter each, driven from the output of the link tree's
# root buffer, three buffer stages ahead of the leaves.
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set link_mux [$block findInst u_core.u_link_clock_mux.u_mux]
foreach iterm [[[$link_mux findITerm X] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    set link_root [[[$iterm getInst] findITerm X] getNet]
  }
}

set fall_registers {}
foreach inst [$block getInsts] {
  if { [string match u_core.u_link_rx.fall_* [$inst getName]] } {
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    lappend fall_registers [list $clock_pin $x $y]
  }
}

foreach entry $fall_registers {
  set clock_pin [lindex $entry 0]
  set net [$clock_pin getNet]
  set inverter [[$net getFirstOutput] getInst]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] || [llength [$net getITerms]] != 2 } {
    utl::error FLW 996 "[[$clock_pin getInst] getName] is not clocked by an inverter of its own."
  }
  $clock_pin disconnect
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $net
}

set fall_registers [lsort -integer -index 2 $fall_registers]
set count [llength $fall_registers]
set groups [expr { ($count + 7) / 8 }]
for { set group 0 } { $group < $groups } { incr group } {
  set members [lrange $fall_registers [expr { $group * $count / $groups }] [expr { ($group + 1) * $count / $groups - 1 }]]
  set inverter [odb::dbInst_create $block $inverter_master "link_fall_inverter_$group"]
  set net [odb::dbNet_create $block "link_fall_clock_$group"]
  $net setSigType CLOCK
  [$inverter findITerm A] connect $link_root
  [$inverter findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member clock_pin x y
    $clock_pin connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $inverter setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
  $inverter setPlacementStatus PLACED
}
utl::info FLW 997 "$count link falling-edge registers clocked by $groups inverters from [$link_root getName]."

# FORWARDED CLOCK REGISTERS
# Each p?_clk register switches on the falling clk edge, which leaves the clk
# pad about 0.8 ns after a rising edge at the slow corner. Behind a register
# leaf it came up to 1.47 ns after the mean arrival in shift mode. Its clock
# inverter is driven instead from the clock-gate tree net that feeds the test
# clock mux of the same port, about 1.3 ns ahead of the register leaves. Note
# that this moves each forwarded clock up to 2 ns earlier against its data.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_core.g_port*.u_port_out.port_clk* $name] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverter [[[$clock_pin getNet] getFirstOutput] getInst]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] || [llength [[$clock_pin getNet] getITerms]] != 2 } {
    utl::error FLW 996 "$name is not clocked by an inverter of its own."
  }
  set mux [$block findInst "[string range $name 0 [string last .port_clk $name]]u_pclk_mux.u_mux"]
  set tap "NULL"
  foreach pin {A0 A1} {
    set net [[$mux findITerm $pin] getNet]
    if { [string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
      set tap $net
    }
  }
  if { $tap == "NULL" } {
    utl::error FLW 998 "No clock-gate tree net found at [$mux getName]."
  }
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $tap
  lassign [$clock_pin getAvgXY] found x y
  $inverter setLocation $x $y
  utl::info FLW 999 "$name clocked from [$tap getName]."
}

# REGISTERS ON BRANCH NETS
# The tree builder left single registers (SRAM read registers and spare flops)
# on branch nets up to 1,160 um from the branch buffer, where their clock pins
# saw up to 590 ps of slew at the typical corner. Registers more than 150 um
# from the driver of a net that also feeds tree buffers get a leaf buffer,
# shared by the registers within 100 um of the first one.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set far [ord::microns_to_dbu 150]
set near [ord::microns_to_dbu 100]
set leaf 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if { [string match sg13g2_buf_* $master] && ![string match clkload* [$load getName]] } {
      set branch 1
    }
    lassign [$iterm getAvgXY] found x y
    if { [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]
         && abs($x - $driver_x) + abs($y - $driver_y) > $far } {
      lappend registers [list $iterm $x $y]
    }
  }
  if { !$branch } {
    continue
  }
  set registers [lsort -integer -index 1 $registers]
  while { [llength $registers] } {
    lassign [lindex $registers 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $registers {
      lassign $entry iterm x y
      if { [llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $near } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set registers $rest
    set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_buffer_$leaf"]
    set leaf_net [odb::dbNet_create $block "clock_leaf_$leaf"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr leaf
  }
}
utl::info FLW 989 "Inserted $leaf leaf buffers for registers on branch nets."

# LEAVES AT THEIR REGISTERS
# The tree builder keeps its buffers out of the soft blockages over the SRAM
# channels, so the leaves below a read-data gate sat on the far side of the
# neighbouring macro, about 240 um from the read registers in the channel; the
# global route estimate gave those registers up to 216 ps of clock slew at the
# typical corner (at most 150), and sign-off read 204.7 ps on run gate2's
# spare flops, whose leaf lay 340 um off. A leaf of the tree builder whose
# registers all lie more than 150 um from it moves to their centre, with the
# dummy loads on its net. The net that feeds it grows instead, and the
# repeaters below split it where it runs beyond 400 um. Moving the upper
# buffers and the gate of such a subtree as well was tried at global route: it
# lengthened the core tree's nets to the gates and left clock pins at up to
# 344 ps, so only the leaves move.
proc move_to_loads { inst output reach } {
  lassign [$output getAvgXY] found driver_x driver_y
  set points {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match clkload* [[$iterm getInst] getName]] } {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
      return 0
    }
    lappend points [list $x $y]
  }
  if { [llength $points] == 0 } {
    return 0
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr { $sum_x / [llength $points] }]
  set y [expr { $sum_y / [llength $points] }]
  foreach moved [concat [list $inst] $dummies] {
    set box [$moved getBBox]
    $moved setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
    $moved setPlacementStatus PLACED
  }
  return 1
}
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set registers_only 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && ![string match clkload* [$load getName]]
         && ([[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[$load getMaster] getName]]) } {
      set registers_only 0
    }
  }
  if { $registers_only } {
    incr moved_leaves [move_to_loads [$driver getInst] $driver $far]
  }
}
utl::info FLW 928 "Moved $moved_leaves tree leaves to the centre of their registers."

# TEST CLOCK TAPS
# In shift and capture, the link and SPI domains run on clk through their
# clock multiplexers, whose clk input the tree builder hangs on a leaf. The
# link capture registers then came up to 0.66 ns after the mean arrival of the
# clk port registers in capture, and the SPI output register 1.34 ns after it
# in shift (run gate2), against 0.5 and 1.2 ns. The SPI multiplexer's clk
# input moves three buffer stages up the tree, about 0.5 ns earlier at the slow
# corner, and the link multiplexer's two, about 0.4 ns: the link fall
# registers' capture setup on the link inputs (flow/link_window.tcl) loses what
# their clock gains.
foreach {name up} {u_core.u_link_clock_mux.u_mux 2 u_core.u_spi_clock_mux.u_mux 3} {
  set mux [$block findInst $name]
  if { $mux == "NULL" } {
    utl::error FLW 921 "No clock multiplexer $name."
  }
  set clock_pin [$mux findITerm A1]
  set net [$clock_pin getNet]
  set stages 0
  while { $stages < $up } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr stages
  }
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 922 "$name takes clk from [$net getName], $stages stages up the tree."
}

# FANOUT CHECK
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 8 || $loads == 0 } {
    utl::warn FLW 987 "Clock net [$net getName] has $loads loads."
  }
}
global_connect
