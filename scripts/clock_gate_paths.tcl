# Run as: openroad -no_init -exit scripts/clock_gate_paths.tcl, from the project's root, with CHECK_ODB naming
# the final database, SPEF the extraction of CORNER (slow_1p08V_125C or fast_1p32V_m40C), and MODE the mode.
# Prints the worst setup and hold paths that end on a clock gate's enable, and the slack of each
# SRAM's read path from A_DOUT to its gated read register.
set platform_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set corner $::env(CORNER)
set io [dict get {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
set sram [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$io.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram.lib
read_db $::env(CHECK_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set files [dict get {func {dhub.sdc func.sdc} mbist {dhub.sdc mbist.sdc} shift {shift.sdc test.sdc} capture {capture.sdc test.sdc}} $::env(MODE)]
foreach file $files {
  source constraints/$file
}
set_propagated_clock [all_clocks]

# ENABLE PINS OF THE CLOCK GATES
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    lappend enables [get_pins "[$inst getName]/GATE"]
  }
}
puts "GATES [llength $enables]"
report_checks -to $enables -path_delay max -digits 3 -format full_clock_expanded
report_checks -to $enables -path_delay min -digits 3 -format full_clock_expanded
set worst_setup [get_property [lindex [find_timing_paths -to $enables -path_delay max] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -to $enables -path_delay min] 0] slack]
puts [format "GATE_ENABLE %s %s setup %.3f hold %.3f ns" $::env(MODE) $corner $worst_setup $worst_hold]

# SRAM READ PATHS
foreach sram [get_cells -hierarchical *u_wrap.u_macro] {
  set wrap [string range [get_full_name $sram] 0 end-8]
  set registers [get_pins -quiet "${wrap}.rdata*/D"]
  set setup [get_property [lindex [find_timing_paths -to $registers -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $registers -path_delay min] 0] slack]
  puts [format "READ_PATH %s %s %s setup %.3f hold %.3f ns" $wrap $::env(MODE) $corner $setup $hold]
}
