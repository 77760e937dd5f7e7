# BROKEN SCAN CHAIN
# Run as: openroad -no_init -exit tests/faults/chain_fault.tcl, with PLACED_ODB naming a placed
# database and FAULT_DIR the folder for the netlist.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
file mkdir $::env(FAULT_DIR)

# The bad netlist skips one flop in the middle of chain 5: the next flop's scan input
# takes the skipped flop's own scan input, so the chain is one flop short.
set net "NULL"
foreach iterm [[[$block findBTerm "link_data\[5\]"] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
for { set step 0 } { $step < 100 } { incr step } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      set flop [$iterm getInst]
    }
  }
  set skipped_input $net
  set net [[$flop findITerm Q] getNet]
}
foreach iterm [$net getITerms] {
  if { [[$iterm getMTerm] getName] eq "SCD" } {
    set next_input $iterm
  }
}
$next_input connect $skipped_input
puts "Chain 5 skips [$flop getName]"
write_verilog $::env(FAULT_DIR)/chain_broken.v
