# DECAP
# Decap cells take DECAP_GAP_SHARE of the free row area, spread evenly over the
# gaps of every row, and at least DECAP_FRACTION of the standard-cell area. They
# go in before detailed routing, because decap placed after routing breaks
# Metal1 spacing on this kit. They also carry the Activ and GatPoly that the
# density rules need, which fill cells alone leave short.
set db [ord::get_db]
set block [ord::get_db_block]
set decaps [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set smallest [[lindex $decaps end] getWidth]

set cell_area 0.0
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set ratio $::env(DECAP_GAP_SHARE)

set credit 0.0
set placed_area 0.0
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set height [$box dy]
  set intervals {}
  if { [dict exists $by_row [$box yMin]] } {
    set intervals [lsort -integer -index 0 [dict get $by_row [$box yMin]]]
  }
  lappend intervals [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach interval $intervals {
    lassign $interval cell_start cell_end
    if { $cell_start > [$box xMax] || $cell_end < [$box xMin] } {
      continue
    }
    set gap_end [expr { min($cell_start, [$box xMax]) }]
    set credit [expr { $credit + ($gap_end - $x) * $ratio * $height }]
    foreach master $decaps {
      set width [$master getWidth]
      while { $credit >= $width * $height && $gap_end - $x >= $width } {
        set inst [odb::dbInst_create $block $master "decap_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr { $x + $width }]
        set credit [expr { $credit - $width * $height }]
        set placed_area [expr { $placed_area + double($width) * $height }]
        incr count
      }
    }
    set x [expr { max($x, $cell_end) }]
  }
}
global_connect
utl::info FLW 980 [format "Inserted %d decap cells, %.1f%% of the standard-cell area." \
  $count [expr { 100 * $placed_area / $cell_area }]]
if { $placed_area < $::env(DECAP_FRACTION) * $cell_area } {
  utl::error FLW 981 "Decap below [expr { 100 * $::env(DECAP_FRACTION) }]% of the standard-cell area."
}
