# Run as: openroad -no_init -exit scripts/check_sram_clock.tcl, with CHECK_ODB naming a database whose
# tree is built. It runs the flow's own SRAM clock check and exits 1 where a macro clock lies below a
# clock gate.
source [file join [file dirname [file normalize [info script]]] ../flow/sram_clock_check.tcl]
read_db $::env(CHECK_ODB)
if { [catch { check_sram_clocks [ord::get_db_block] RM_IHPSG13_1P_512x32_c2_bm_bist } message] } {
  puts "FAIL: $message"
  exit 1
}
puts "PASS: no SRAM clock pin below a clock gate"
