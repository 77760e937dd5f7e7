# CLOCK GATES AT THEIR REGISTERS
# The placer leaves each clock gate between its enable logic and the clock
# source, about 100 um from the registers it clocks. Each gate moves to the
# centre of its loads, so the tree builder hangs a compact subtree below it.
# The longer enable net is left to the setup repair after the tree.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { $sum_x / $count - [$box getDX] / 2 }]
  set y [expr { $sum_y / $count - [$box getDY] / 2 }]
  lassign [$inst getLocation] old_x old_y
  if { abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 10] } {
    $inst setLocation $x $y
    incr moved
  }
}
if { $moved > 0 } {
  detailed_placement
  check_placement -verbose
}
utl::info FLW 979 "$moved clock gates moved to the centre of their registers."

# SRAM CLOCK PINS OFF THE CLOCK
# The tree builder gives macros a tree of their own and clocks them apart
# from the registers that read them. Their clock pins leave the clock net
# for the build and are hung on the register tree afterwards.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 990 "[llength $::sram_clocks] SRAM clock pins taken off the clock for the tree."
