source $::env(PROJECT_FLOW_DIR)/rows.tcl

# NORTH-EAST KEEP-OUT
# A square of one fifth of the core edge in the core's north-east corner: a
# hard placement blockage and routing obstructions on every layer below
# TopMetal2. Its rows are removed, so no filler lands there either.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set core_edge [expr { min([$core dx], [$core dy]) }]
set keepout_width [expr { int(ceil($::env(KEEPOUT_FRACTION) * $core_edge / $site_width)) * $site_width }]
set keepout_height [expr { int(ceil($::env(KEEPOUT_FRACTION) * $core_edge / $row_height)) * $row_height }]
set x1 [expr { [$core xMax] - $keepout_width }]
set y1 [expr { [$core yMax] - $keepout_height }]
set x2 [$core xMax]
set y2 [$core yMax]

set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# A row that ends on the keep-out's lower edge has its upper rail there, and
# pdngen removes a rail that touches the Metal1 obstruction, so that row goes
# too.
cut_rows_in $x1 [expr { $y1 - [ord::microns_to_dbu 0.5] }] $x2 $y2
utl::info FLW 920 "Keep-out [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]\
  [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um."
