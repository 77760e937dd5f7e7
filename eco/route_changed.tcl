set eco_dir [file dirname [file normalize [info script]]]
set work [file normalize $::env(ECO_WORK)]
file mkdir $work
set platform_dir [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2" }]
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
set layers [expr { [info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : {Metal2 Metal3 Metal4 Metal5} }]
set ::env(ECO_LAYERS) $layers
set python_helper [list openroad -python -no_init -exit -threads $threads $eco_dir/route_wiring.py]

proc run_step { title command } {
  set start [clock seconds]
  utl::info FLW 950 "$title"
  exec {*}$command >@ stdout 2>@ stderr
  utl::info FLW 951 "$title took [expr { [clock seconds] - $start }] s."
}

# SCRATCH DESIGN
run_step "Scratch DEF from $::env(ECO_ODB)" [concat $python_helper prepare]

set start [clock seconds]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_def $work/scratch.def
set_thread_count $threads
utl::info FLW 952 "Scratch design read in [expr { [clock seconds] - $start }] s."

# GLOBAL ROUTE
# The held nets' shapes already take their room, so the layers keep no
# reserve of their own.
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
set_global_routing_layer_adjustment [lindex $layers 0]-[lindex $layers end] 0.0
global_route -allow_congestion -verbose -congestion_report_file $work/congestion.rpt

# GUIDES
# The global router does not count the held wiring as used, so its guides
# can lead into full channels. Each changed net is given its global route's
# extent, 20 um wider, on every routing layer, and the detailed router finds
# the way.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [ord::microns_to_dbu 20]
set die [$block getDieArea]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if { [$net isSpecial] || [llength $guides] == 0 } {
    continue
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach guide $guides {
    set box [$guide getBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set area [odb::new_Rect [expr { max([$die xMin], $x0 - $margin) }] [expr { max([$die yMin], $y0 - $margin) }] \
    [expr { min([$die xMax], $x1 + $margin) }] [expr { min([$die yMax], $y1 + $margin) }]]
  $net clearGuides
  foreach layer $layers {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $area 0
  }
}

# DETAILED ROUTE
# Pin access does not see the held wiring. A pin whose only clean access lies
# off the tracks keeps its violation through every iteration (a spare flop's
# Q between two held Metal2 wires, 175 nm from one), and the stage then stops.
set end_iteration [expr { [info exists ::env(ECO_DRT_ITER)] ? $::env(ECO_DRT_ITER) : 30 }]
detailed_route -output_drc $work/drc.rpt -droute_end_iter $end_iteration -verbose 1
set drc_file [open $work/drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
utl::info FLW 953 "Detailed route left $violations violations on the changed nets ($work/drc.rpt)."
check_antennas -report_file $work/antenna_scratch.rpt
write_db $work/routed.odb

# SPLICE
# The patched design takes the new wiring, gets its fill redone over the
# changed region, and is checked for antennas as a whole.
set ::env(ECO_FILL_RULES) [expr { [info exists ::env(ECO_FILL_RULES)] ? $::env(ECO_FILL_RULES) : "$eco_dir/../flow/fill.json" }]
# With violations left, the spliced design goes to the work folder only.
if { $violations > 0 } {
  set ::env(ECO_OUT) $work/spliced_with_violations.odb
}
run_step "Splice into $::env(ECO_OUT)" [concat $python_helper splice]
if { $violations > 0 } {
  utl::error FLW 954 "The changed nets were routed with $violations violations, see $work/drc.rpt."
}
