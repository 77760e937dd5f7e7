# deliberate test bug: the SRAM clock of release 1.0's flow, hung inside the read-data gate's subtree
# Run as: openroad -no_init -exit tests/faults/sram_clock_gate_fault.tcl, with FAULT_ODB naming a
# database whose tree is built; the database is written back with the fault in it.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# FIRST MACRO AND ITS READ REGISTER
set sram "NULL"
set reader "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [[$load getMTerm] getName] eq "D" } {
          set reader [$load getInst]
        }
      }
    }
  }
  if { $reader != "NULL" } {
    set sram $inst
    break
  }
}
if { $sram == "NULL" } {
  puts "FAIL: no macro with a read register"
  exit 1
}

# A_CLK ON THE LEAF BUFFER'S INPUT
set leaf_buffer [[[$reader findITerm CLK] getNet] getFirstOutput]
set target [[[$leaf_buffer getInst] findITerm A] getNet]
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $target
puts "[$sram getName]/A_CLK moved onto [$target getName], the input of [[$leaf_buffer getInst] getName]"
write_db $::env(FAULT_ODB)
