# SRAM CLOCK PINS OFF THE CLOCK
# The tree builder gives macros a tree of their own and clocks them apart
# from the registers that read them. Their clock pins leave the clock net
# for the build and are hung on the register tree afterwards.
set block [ord::get_db_block]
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
