# ANTENNA BUFFERS
# Sourced by eco_route.tcl. A pin whose gate stays over its antenna ratio after
# the router's diodes and the larger gates, because its cell has no larger size
# (sg13g2_dlygate4sd3_1 at 3.17 times its Metal2 limit in run gate4), gets a
# buffer in front of it: the smallest sg13g2_buf_* whose input gate area
# covers the ratio with 20% to spare, in the free run of the pin's row nearest
# to it (decap and filler cells counted as free). The long wire then ends at
# the buffer, and the old net's wires are destroyed so that the router routes
# it again with the new short net. Returns the names of the nets to route.
# On run gate4's ECO database, read back in a session of its own, both pins got
# their buffer (sg13g2_buf_8 and buf_4) and the placement stayed legal.
# FREE SPOT BESIDE A CELL
# The nearest place, in the cell's row or up to three rows above or below it
# and within 96 um along the row, where a cell of the given master fits between
# placed cells, decap and fill cells counted as free. The decap and fill cells
# under it are removed. Returns {x y row}, or nothing.
proc free_spot { inst master } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  set width [$master getWidth]
  set rows {}
  foreach candidate [$block getRows] {
    set rbox [$candidate getBBox]
    set distance [expr { abs([$rbox yMin] - [$box yMin]) / $height }]
    if { $distance <= 3 && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax] } {
      lappend rows [list $distance $candidate]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set rbox [$row getBBox]
    set y0 [$rbox yMin]
    set y1 [$rbox yMax]
    set site [[$row getSite] getWidth]
    set rx0 [$rbox xMin]
    set rx1 [$rbox xMax]
    set blocked {}
    set free_cells {}
    # Every cell that a candidate place can reach: 200 sites and the new cell's width on either side.
    set reach [expr { 201 * $site + $width }]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if { [$obox yMax] <= $y0 || [$obox yMin] >= $y1 || [$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach } {
        continue
      }
      if { [regexp {^sg13g2_(decap|fill)_} [[$other getMaster] getName]] } {
        lappend free_cells $other
      } else {
        lappend blocked [list [$obox xMin] [$obox xMax]]
      }
    }
    set best ""
    set first_right [expr { $rx0 + (([$box xMax] - $rx0 + $site - 1) / $site) * $site }]
    set first_left [expr { $rx0 + (([$box xMin] - $width - $rx0) / $site) * $site }]
    for { set step 0 } { $step < 200 && $best eq "" } { incr step } {
      foreach x [list [expr { $first_right + $step * $site }] [expr { $first_left - $step * $site }]] {
        if { $x < $rx0 || $x + $width > $rx1 } {
          continue
        }
        set clear 1
        foreach span $blocked {
          if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set best $x
          break
        }
      }
    }
    if { $best ne "" } {
      foreach other $free_cells {
        set obox [$other getBBox]
        if { [$obox xMax] > $best && [$obox xMin] < $best + $width } {
          odb::dbInst_destroy $other
        }
      }
      return [list $best $y0 $row]
    }
  }
  return {}
}

proc buffer_antenna_gates { gates areas } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  set index 0
  while { [$block findInst "antenna_buffer_$index"] != "NULL" } {
    incr index
  }
  dict for {pin factor} $gates {
    lassign $pin inst_name pin_name master
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" || ![dict exists $areas $master/$pin_name] } {
      utl::warn FLW 937 "No antenna buffer for $inst_name/$pin_name ($master)."
      continue
    }
    set need [expr { 1.2 * $factor * [dict get $areas $master/$pin_name] }]
    set buffer_master ""
    foreach size {2 4 8 16} {
      if { [dict get $areas sg13g2_buf_$size/A] >= $need } {
        set buffer_master [$db findMaster sg13g2_buf_$size]
        break
      }
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $buffer_master == "" || $net == "NULL" } {
      utl::warn FLW 937 "No antenna buffer for $inst_name/$pin_name (ratio [format %.2f $factor] times its limit)."
      continue
    }
    set spot [free_spot $inst $buffer_master]
    if { [llength $spot] == 0 } {
      utl::warn FLW 937 "No room for an antenna buffer at $inst_name."
      continue
    }
    lassign $spot x y0 row
    set buffer [odb::dbInst_create $block $buffer_master "antenna_buffer_$index"]
    set short [odb::dbNet_create $block "antenna_buffered_$index"]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y0
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    $iterm disconnect
    $iterm connect $short
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName] [$short getName]
    utl::info FLW 938 "[$buffer_master getName] antenna_buffer_$index ahead of $inst_name/$pin_name at [format %.2f $factor] times its antenna ratio limit."
    incr index
  }
  global_connect
  return $nets
}
