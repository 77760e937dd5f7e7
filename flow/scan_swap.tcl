# SCAN FLOP SWAP
# Each plain flop is rebuilt as its scan twin on the same nets. scan_replace
# crashes once the power grid exists on this kit, and dbInst swapMaster needs
# equal pin lists, so the swap is done here, before the grid.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_map [dict create {*}$::env(SCAN_FLOP_MAP)]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_map $master_name] } {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 930 "Swapped $swapped flops to scan flops."
