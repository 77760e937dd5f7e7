# SPARE GROUPS
# One group on every point of a SPARE_PITCH grid, so no cell is more than
# SPARE_PITCH / sqrt(2) from one. Inputs are tied low and the gates are
# dont_touch. The flops stay free, because a dont_touch flop stops the tree
# builder (ODB-0370). Their clock pins hang on the core clock, so the tree
# balances them like any register, while D and RESET_B stay tied low and
# hold them in reset.
set db [ord::get_db]
set block [ord::get_db_block]
set core_clock "NULL"
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "pad" && [[$iterm getInst] findITerm p2c] != "NULL" } {
    set core_clock [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if { $core_clock == "NULL" } {
  utl::error FLW 972 "No core-side net on the clk pad."
}
set ::core [$block getCoreArea]
set core $::core
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set group_cells {
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_mux2_1 sg13g2_inv_2 sg13g2_inv_2
}

# A grid point that falls on an SRAM, the keep-out or a blocked gap moves to
# the nearest free point straight below, above, west or east of it. Hooks are
# sourced inside a procedure, so the shared variables are global by name.
set ::obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend ::obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend ::obstacles [$blockage getBBox]
  }
}
proc blocked { x y } {
  set margin [ord::microns_to_dbu 15]
  if { $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin \
    || $x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin } {
    return 1
  }
  foreach box $::obstacles {
    if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
      && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
      return 1
    }
  }
  return 0
}
proc free_point { x y } {
  set step [ord::microns_to_dbu 5]
  for { set move 0 } { $move < [$::core dy] } { incr move $step } {
    foreach candidate [list [list $x [expr { $y - $move }]] [list $x [expr { $y + $move }]] \
      [list [expr { $x - $move }] $y] [list [expr { $x + $move }] $y]] {
      if { ![blocked {*}$candidate] } {
        return $candidate
      }
    }
  }
  utl::error FLW 971 "No free point for a spare group at x [ord::dbu_to_microns $x]."
}

set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set rows [expr { int(ceil(double([$core dy]) / $pitch)) }]
set groups 0
for { set i 0 } { $i < $columns } { incr i } {
  for { set j 0 } { $j < $rows } { incr j } {
    set x [expr { [$core xMin] + int(($i + 0.5) * [$core dx] / $columns) }]
    set y [expr { [$core yMin] + int(($j + 0.5) * [$core dy] / $rows) }]
    lassign [free_point $x $y] x y
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${i}_${j}_tie"]
    set low [odb::dbNet_create $block "spare_${i}_${j}_low"]
    [$tie findITerm L_LO] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set index 0
    foreach cell $group_cells {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master "spare_${i}_${j}_$index"]
      foreach mterm [$master getMTerms] {
        if { [$mterm getName] eq "CLK" } {
          [$inst findITerm [$mterm getName]] connect $core_clock
        } elseif { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      $inst setLocation [expr { $x + ($index % 3) * [ord::microns_to_dbu 8] }] \
        [expr { $y + ($index / 3) * [ord::microns_to_dbu 3.78] }]
      $inst setPlacementStatus PLACED
      incr index
    }
    incr groups
  }
}

# Supplies are joined before dont_touch is set, because global_connect
# leaves dont_touch cells alone.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *df* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 970 "Placed $groups spare groups on a [ord::dbu_to_microns $pitch] um grid."
