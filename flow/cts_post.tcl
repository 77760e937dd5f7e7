# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net that
# feeds the leaf buffer of a register reading that SRAM, so the SRAM is
# clocked with the same latency as its read registers.
set block [ord::get_db_block]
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

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  [$sram findITerm A_CLK] connect $net
  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  set box [$sram getBBox]
  set clearance [ord::microns_to_dbu 8]
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr { [$box yMin] - $clearance }]
  } else {
    set y [expr { [$box yMax] + $clearance }]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 993 "$name clocked beside [$reader getName] from [$parent getName]."
  incr index
}
global_connect

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the tree's mean arrival, so the flow SDC is read
# again once the tree exists and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
