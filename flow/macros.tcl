# SRAM BANKS
# Macros are grouped by bank from their instance path (the part before
# g_macro) and ordered by macro index. Banks A, B and C follow the panel order.
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  if { ![regexp {^(.*)\.g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> bank index] } {
    utl::error FLW 940 "SRAM [$inst getName] is not in a bank."
  }
  dict set banks $bank $index $inst
}
set bank_paths [lsort -dictionary [dict keys $banks]]
if { [llength $bank_paths] != 3 } {
  utl::error FLW 941 "Expected three SRAM banks, found [llength $bank_paths]."
}
foreach letter {A B C} path $bank_paths {
  utl::info FLW 942 "Bank $letter: $path"
}

# GRID AND SIZES
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set ::site_width [[$row getSite] getWidth]
set ::row_height [[$row getSite] getHeight]
set ::row_y [lindex [$row getOrigin] 1]
set ::core_x [$core xMin]
set site_width $::site_width
set row_height $::row_height

proc on_sites { x } {
  return [expr { $::core_x + int(floor(double($x - $::core_x) / $::site_width)) * $::site_width }]
}
proc on_rows { y } {
  return [expr { $::row_y + int(floor(double($y - $::row_y) / $::row_height)) * $::row_height }]
}

set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set ::width [$master getWidth]
set ::height [$master getHeight]
set ::channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set ::column_gap [ord::microns_to_dbu $::env(MACRO_COLUMN_GAP)]
set width $::width
set height $::height
set channel $::channel
set column_gap $::column_gap
set band [ord::microns_to_dbu $::env(PORT_BAND)]
# Gaps are rounded up to whole sites and rows, so every macro of a bank
# lands on the placement grid.
set ::column_gap [expr { int(ceil(double($column_gap) / $site_width)) * $site_width }]
set column_gap $::column_gap
set ::row_step [expr { int(ceil(double($height + $channel) / $row_height)) * $row_height }]
set bank_width [expr { 2 * $width + $column_gap }]
set bank_height [expr { $::row_step + $height }]

set keepout_y [$core yMax]
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set keepout_y [expr { min($keepout_y, [[$blockage getBBox] yMin]) }]
  }
}

# BANK ORIGINS
# B sits on the east port band right below the keep-out, pins south.
# A sits on the north port band west of B, pins south.
# C sits on the south port band in the middle of the core, pins north.
set b_x [on_sites [expr { [$core xMax] - $band - $bank_width }]]
set b_y [on_rows [expr { $keepout_y - $bank_height }]]
set a_x [on_sites [expr { $b_x - $column_gap - $bank_width }]]
set a_y [on_rows [expr { [$core yMax] - $band - $bank_height }]]
set c_x [on_sites [expr { ([$core xMin] + [$core xMax] - $bank_width) / 2 }]]
set c_y [on_rows [expr { [$core yMin] + $band + $row_height - 1 }]]
if { $a_x < [$core xMin] } {
  utl::error FLW 943 "Bank A does not fit west of bank B."
}

source $::env(PROJECT_FLOW_DIR)/rows.tcl

# Each bank is two rows of two. The row next to the pin channel holds
# macros 0 and 1, the far row macros 2 and 3.
proc place_bank { bank x y orient } {
  set block [ord::get_db_block]
  set width $::width
  set height $::height
  set channel $::channel
  set column_gap $::column_gap
  set near_y [expr { $orient eq "R0" ? $y : $y + $::row_step }]
  set far_y [expr { $orient eq "R0" ? $y + $::row_step : $y }]
  foreach index {0 1 2 3} {
    set inst [dict get $bank $index]
    set column [expr { $index % 2 }]
    set macro_x [expr { $x + $column * ($width + $column_gap) }]
    set macro_y [expr { $index < 2 ? $near_y : $far_y }]
    $inst setOrient $orient
    $inst setLocation $macro_x $macro_y
    $inst setPlacementStatus FIRM
  }

  # A soft blockage keeps the placer out of the channel between the rows,
  # which carries the far row's pins. The gap between the columns is
  # narrower than a TopMetal1 strap pair, so rails there would stay open:
  # it gets a hard blockage and no rows.
  set inner [odb::dbBlockage_create $block $x [expr { $y + $height }] \
    [expr { $x + 2 * $width + $column_gap }] [expr { $y + $::row_step }]]
  $inner setSoft
  set gap_x1 [expr { $x + $width }]
  set gap_x2 [expr { $x + $width + $column_gap }]
  set gap_y2 [expr { $y + $::row_step + $height }]
  odb::dbBlockage_create $block $gap_x1 $y $gap_x2 $gap_y2
  cut_rows_in $gap_x1 $y $gap_x2 $gap_y2
}

place_bank [dict get $banks [lindex $bank_paths 0]] $a_x $a_y R0
place_bank [dict get $banks [lindex $bank_paths 1]] $b_x $b_y R0
place_bank [dict get $banks [lindex $bank_paths 2]] $c_x $c_y MX

# The column gap between banks A and B, up to the keep-out, is too narrow
# for a TopMetal1 strap of each supply, so it gets no rows. The cut goes on
# to the first row edge clear of bank B's halo, because the row beside bank
# B's top edge is cut over the bank and its piece left in the gap has no
# strap.
set grid_halo [ord::microns_to_dbu 2.0]
set gap_y1 [expr { max($a_y, $b_y) }]
set gap_y2 [expr { min($a_y + $bank_height, $keepout_y) }]
set b_clear [expr { $b_y + $bank_height + $grid_halo }]
if { $b_clear > $gap_y2 } {
  set gap_y2 [expr { [on_rows [expr { $b_clear - 1 }]] + $row_height }]
}
if { $gap_y2 > $gap_y1 } {
  set gap_x1 [expr { $a_x + $bank_width }]
  odb::dbBlockage_create $block $gap_x1 $gap_y1 $b_x $gap_y2
  cut_rows_in $gap_x1 $gap_y1 $b_x $gap_y2
}

foreach path $bank_paths {
  dict for { index inst } [dict get $banks $path] {
    set box [$inst getBBox]
    utl::info FLW 944 "[$inst getName] [$inst getOrient] at\
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}
