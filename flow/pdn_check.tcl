# SRAM SUPPLY VIAS
# Macros stand in R0 or MX only, so the stripes are mirrored in y alone.
# Every Metal4 supply stripe of every SRAM must carry at least one via from
# Metal4 up to the grid's Metal5 straps.
set block [ord::get_db_block]

set cuts [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        continue
      }
      set via [$wire getBlockVia]
      if { $via == "NULL" } {
        set via [$wire getTechVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  dict set cuts $net_name $boxes
}

set missing 0
set checked 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    if { $net == "NULL" } {
      incr missing
      utl::warn FLW 953 "[$inst getName] [[$iterm getMTerm] getName] is on no net."
      continue
    }
    set local {}
    foreach cut [dict get $cuts [$net getName]] {
      lassign $cut x1 y1 x2 y2
      if { $x1 >= [$bbox xMin] && $x2 <= [$bbox xMax] && $y1 >= [$bbox yMin] && $y2 <= [$bbox yMax] } {
        lappend local $cut
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [[$geometry getTechLayer] getName] ne "Metal4" } {
          continue
        }
        set x1 [expr { [$bbox xMin] + [$geometry xMin] }]
        set x2 [expr { [$bbox xMin] + [$geometry xMax] }]
        if { [$inst getOrient] eq "MX" } {
          set y1 [expr { [$bbox yMax] - [$geometry yMax] }]
          set y2 [expr { [$bbox yMax] - [$geometry yMin] }]
        } else {
          set y1 [expr { [$bbox yMin] + [$geometry yMin] }]
          set y2 [expr { [$bbox yMin] + [$geometry yMax] }]
        }
        set rect [list $x1 $y1 $x2 $y2]
        incr checked
        set hit 0
        foreach cut $local {
          lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
          if { $cut_x1 < $x2 && $cut_x2 > $x1 && $cut_y1 < $y2 && $cut_y2 > $y1 } {
            set hit 1
            break
          }
        }
        if { !$hit } {
          incr missing
          utl::warn FLW 950 "[$inst getName] [[$iterm getMTerm] getName] stripe at\
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] has no via."
        }
      }
    }
  }
}
if { $missing > 0 || $checked == 0 } {
  utl::error FLW 951 "$missing of $checked SRAM supply stripes have no via from the grid."
}
utl::info FLW 952 "All $checked SRAM supply stripes have vias from the grid."
