# SRAM CLOCKED BELOW A CLOCK GATE
# Run as: openroad -no_init -exit tests/faults/sram_clock_gate_fault.tcl, with FAULT_ODB naming a
# database whose tree is built. The check must pass on it as it stands, and stop once one macro's
# clock pin is moved onto a clock gate's output.
source [file join [file dirname [file normalize [info script]]] ../../flow/sram_clock_check.tcl]
set master RM_IHPSG13_1P_512x32_c2_bm_bist
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# GOOD DATABASE
if { [catch { check_sram_clocks $block $master } message] } {
  puts "FAIL: the check stopped on the unchanged database: $message"
  exit 1
}

# ONE MACRO BELOW A GATE
set gate "NULL"
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    set gate $inst
    break
  }
}
set sram "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $master } {
    set sram $inst
    break
  }
}
if { $gate == "NULL" || $sram == "NULL" } {
  puts "FAIL: no clock gate or no $master in the database"
  exit 1
}

# Below the first tree buffer after the gate where there is one, so the walk passes a buffer.
set target [[$gate findITerm GCLK] getNet]
foreach iterm [$target getITerms] {
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
    set target [[[$iterm getInst] findITerm X] getNet]
    break
  }
}
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $target
puts "[$sram getName]/A_CLK moved onto [$target getName], below [$gate getName]"

if { [catch { check_sram_clocks $block $master } message] && [string match *FLW-0982* $message] } {
  puts "PASS: the check stopped: $message"
  exit 0
}
puts "FAIL: the check did not stop with FLW-0982"
exit 1
