# BAD SPARE AND DECAP PLACEMENT
# Run as: openroad -no_init -exit tests/faults/layout_faults.tcl, with PLACED_ODB naming a placed
# database and FAULT_DIR the folder for the copies. Each good copy has a twin with one fault.
set out $::env(FAULT_DIR)
file mkdir $out
set dbu 1000
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# SPARE GROUPS
# The good copy ties the spare flops' clocks as well. The bad one moves group spare_2_2 onto
# group spare_1_1, which leaves the cells around the first point out of reach.
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> i j] && [$inst findITerm CLK] != "NULL" } {
    [$inst findITerm CLK] connect [$block findNet "spare_${i}_${j}_low"]
  }
}
write_db $out/spares_tied.odb
lassign [[$block findInst spare_1_1_tie] getLocation] to_x to_y
lassign [[$block findInst spare_2_2_tie] getLocation] from_x from_y
foreach inst [$block getInsts] {
  if { [string match spare_2_2_* [$inst getName]] } {
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x - $from_x + $to_x }] [expr { $y - $from_y + $to_y + 20 * $dbu }]
  }
}
write_db $out/spare_moved.odb

# DECAP
# The good copy gets the flow's own decap step. The bad one loses every decap cell in one
# 350 um tile at the core's south-west corner.
source $::env(PROJECT_FLOW_DIR)/decap.tcl
write_db $out/decap.odb
set core [$block getCoreArea]
set tile_x [$core xMin]
set tile_y [$core yMin]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] && $x >= $tile_x && $x < $tile_x + 350 * $dbu \
    && $y >= $tile_y && $y < $tile_y + 350 * $dbu } {
    odb::dbInst_destroy $inst
  }
}
write_db $out/decap_removed.odb
