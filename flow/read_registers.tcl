# SRAM READ REGISTERS AT THEIR PINS
# Behind its clock gate, a macro's 32 read registers share one small clock net
# in global placement, which pulled them together up to 350 um from their
# A_DOUT pins, against about 100 um in the read path's budget. Each register
# goes back to its pin, just outside the macro's pin edge, and the legaliser
# spreads them along it.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 6]
set moved 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $clearance }]
    } else {
      set y [expr { [$box yMax] + $clearance }]
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] ne "D" } {
        continue
      }
      set register [$load getInst]
      set width [[$register getBBox] getDX]
      $register setLocation [expr { $x - $width / 2 }] $y
      incr moved
    }
  }
}
utl::info FLW 925 "$moved SRAM read registers placed at their A_DOUT pins."
