# LAYOUT PICTURE OF RELEASE 1.1
# The picture shows release 1.1's routed nets alone over the placed cells: in
# this session only, every other signal net loses its wires and the fill is
# taken out. Supplies are hidden.
read_db $::env(IMAGE_ODB)
set routed [lmap net [split [string trim [read [open $::env(IMAGE_NETS)]]] \n] { string map {\\ {}} $net }]
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" && [lsearch -exact $routed [string map {\\ {}} [$net getName]]] < 0 } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
save_image -width 1400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE_PNG)
