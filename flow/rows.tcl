# Cut every placement row out of a box, keeping the parts on either side.
proc cut_rows_in { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x1 - $row_x) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr { $row_x + int(ceil(double($x2 - $row_x) / $site_width)) * $site_width }]
    set east_sites [expr { ($row_end - $east_x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
