# CLOCK GATES BESIDE THEIR SUBTREE ROOTS
# The tree builder places the root buffer below a gate by its sinks, up to
# 340 um from the gate, and the gate cell is too weak for that wire (about
# 600 ps of slew at the root at the slow corner). A gate that drives one buffer
# moves beside it, and its clock input is left to the tree's repeaters.
set block [ord::get_db_block]
set beside 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]] } {
    continue
  }
  lassign [[lindex $loads 0] getLocation] x y
  $inst setLocation [expr { $x - [[$inst getBBox] getDX] }] $y
  incr beside
}
utl::info FLW 924 "$beside clock gates moved beside their subtree root buffers."

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net that
# feeds the leaf buffer of a register reading that SRAM, so the SRAM is
# clocked with the same latency as its read registers.
# Where the read registers sit behind a clock gate, that net is gated, so the
# macro is clocked from the free-running net at the gate's clock pin instead.
# Its buffer chain then copies the tree stages between the gate and the
# register, with one sg13g2_buf_8 in place of the gate. The buffer is faster
# than the gate, so A_CLK comes somewhat ahead of the read registers, which
# only adds to the read path's setup slack, and the paths into the macro keep
# their timing against A_CLK.
set block [ord::get_db_block]
set gate_stand_in [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]

  set reader "NULL"
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "D" } {
        set reader [$load getInst]
        break
      }
    }
    if { $reader != "NULL" } {
      break
    }
  }
  if { $reader == "NULL" } {
    utl::error FLW 991 "No read register found on $name."
  }

  set leaf_buffer [[[[$reader findITerm CLK] getNet] getFirstOutput] getInst]
  if { ![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]] } {
    utl::error FLW 992 "The read register of $name is not driven by a tree buffer."
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set stages [list [$leaf_buffer getMaster]]

  # Up the tree to a clock gate, if any
  set gate "NULL"
  set net $parent
  set gate_stages $stages
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match sg13g2_*lgcp_* [$master getName]] } {
      set gate $inst
      break
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      break
    }
    set gate_stages [linsert $gate_stages 0 $master]
    set net [[$inst findITerm A] getNet]
  }
  if { $gate != "NULL" } {
    set parent [[$gate findITerm CLK] getNet]
    set stages [linsert $gate_stages 0 $gate_stand_in]
  }

  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  set box [$sram getBBox]
  set clearance [ord::microns_to_dbu 8]
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr { [$box yMin] - $clearance }]
  } else {
    set y [expr { [$box yMax] + $clearance }]
  }
  set net $parent
  set stage 0
  foreach master $stages {
    set suffix [expr { $stage == 0 ? "" : "_$stage" }]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index$suffix"]
    set output [odb::dbNet_create $block "sram_clock_$index$suffix"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm [expr { [string match sg13g2_inv_* [$master getName]] ? "Y" : "X" }]] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr stage
  }
  [$sram findITerm A_CLK] connect $net
  if { $gate != "NULL" } {
    utl::info FLW 993 "$name clocked beside [$reader getName] from [$parent getName] ahead of [$gate getName], through [llength $stages] buffers."
  } else {
    utl::info FLW 993 "$name clocked beside [$reader getName] from [$parent getName]."
  }
  incr index
}
global_connect

# CLOCK FANOUT
# The kit's Liberty allows a fanout of 8 on clock nets too, and the tree
# builder leaves a few upper buffers above it (16 on the SPI tree). Their
# loads are split into groups of 8 from west to east, each behind a buffer
# of the driver's kind placed at the group's centre.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set master [[$driver getInst] getMaster]
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set buffer [odb::dbInst_create $block $master "clock_split_buffer_$split"]
    set branch [odb::dbNet_create $block "clock_split_$split"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
global_connect
utl::info FLW 994 "Inserted $split buffers under clock buffers with a fanout above 8."

# LONG TREE NETS
# Some upper tree nets run 600 to 1,600 um to their leaf buffers and also clock
# registers near their driver. Behind a sg13g2_buf_8 such a net gave one
# register 164.6 ps of clock slew at the typical corner (at most 150), so their
# drivers become sg13g2_buf_16. They lie far apart, so no two share a rail.
set upsized 0
set wide_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [$net getSigType] ne "CLOCK" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span > [ord::microns_to_dbu 600] && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_8" } {
    [$driver getInst] swapMaster $wide_buffer
    incr upsized
  }
}
utl::info FLW 986 "$upsized drivers of tree nets longer than 600 um upsized to sg13g2_buf_16."

source $::env(PROJECT_FLOW_DIR)/clock_balance.tcl

# The gates, leaves and repeaters go to the centres of their loads, which can
# lie over an SRAM or in a channel blockage. The repeaters are therefore
# measured on a legal placement, and measured again once they are legal.
detailed_placement
source $::env(PROJECT_FLOW_DIR)/clock_repeaters.tcl
detailed_placement
repeat_far_loads
detailed_placement

# WEAK TREE DRIVERS
# The tree builder's sg13g2_buf_4 leaves also serve the tree of clock gates and
# SRAM clock buffers, whose loads lie up to 340 um apart. Such leaves gave up to
# 260 ps of slew at the typical corner (run gate2), so a buf_2 or buf_4 with a
# load beyond 150 um becomes a sg13g2_buf_8.
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set reach [ord::microns_to_dbu 150]
set strengthened 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [$net getSigType] ne "CLOCK"
       || [lsearch {sg13g2_buf_2 sg13g2_buf_4} [[[$driver getInst] getMaster] getName]] < 0 } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      [$driver getInst] swapMaster $strong_buffer
      incr strengthened
      break
    }
  }
}
utl::info FLW 923 "$strengthened tree buffers with a load beyond 150 um upsized to sg13g2_buf_8."

# A sg13g2_buf_8 that drives a load beyond 250 um becomes a sg13g2_buf_16: a
# leaf with six loads up to 346 um away gave 152 ps at the typical corner by
# the global route estimate with the clock on Metal4 and above (run gate3's
# clock tree database). The buffers at the clock multiplexer inputs and the
# repeaters that stand beside their driver keep their size.
set wide_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set reach [ord::microns_to_dbu 250]
set widened 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [$net getSigType] ne "CLOCK"
       || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"
       || [regexp {^clock_(mux_buffer|repeater)_} [[$driver getInst] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      [$driver getInst] swapMaster $wide_buffer
      incr widened
      break
    }
  }
}
utl::info FLW 935 "$widened tree buffers with a load beyond 250 um upsized to sg13g2_buf_16."

# SRAM CLOCK CHECK
source $::env(PROJECT_FLOW_DIR)/sram_clock_check.tcl
check_sram_clocks $block $::env(SRAM_MASTER)

# SETUP REPAIR ON THE BUILT TREE
# The port budgets count from the tree's mean arrival, so the flow SDC is read
# again once the tree exists, with the functional mode on top, and setup is
# repaired against it. Hold is repaired after this stage, one mode and one
# corner a session (hold.tcl), and the stages after it read the SDC written here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_FLOW_DIR)/port_nets.tcl
hold_port_nets
repair_timing_helper -setup
release_port_nets

# The SRAM inputs' slew limit at the typical corner lies below the slow one,
# so slew is repaired again with the flow's margin.
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
