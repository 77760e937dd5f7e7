# Usage: openroad -exit scripts/check_scan_enable.tcl with ODB set to a placed database.
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  incr failures
  if { $failures <= 20 } {
    puts "FAIL: $message"
  }
}

proc pad_input { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] findITerm p2c]
    }
  }
  return "NULL"
}

# Follow a net back through buffers to the pin that drives it.
proc source_pin { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

# Collect the input pins that a net reaches through buffers.
proc loads { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend pins {*}[loads [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SCAN ENABLE GATE
set gate [$block findInst scan_enable_and]
if { $gate == "NULL" } {
  fail "no instance scan_enable_and"
  exit 1
}
if { ![string match sg13g2_and2_* [[$gate getMaster] getName]] } {
  fail "scan_enable_and is a [[$gate getMaster] getName]"
}
set gate_output [$gate findITerm X]
set expected [list [pad_input $block test_mode] [pad_input $block link_ctl]]
set found [lmap pin {A B} { source_pin [[$gate findITerm $pin] getNet] }]
if { [lsort [lmap pin $found { pin_name $pin }]] ne [lsort [lmap pin $expected { pin_name $pin }]] } {
  fail "scan_enable_and inputs come from [lmap pin $found { pin_name $pin }]"
}

# SE PINS
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable == "NULL" || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  incr scan_flops
  set driver [source_pin [$enable getNet]]
  if { $driver == "NULL" || [pin_name $driver] ne [pin_name $gate_output] } {
    fail "[pin_name $enable] is not on scan_enable_and/X"
  }
}

# SCAN INPUTS
# Each link_data pad input reaches exactly one SCD pin, its chain's head; its
# other loads are the link capture registers' data pins.
for { set k 0 } { $k < 16 } { incr k } {
  set pins [loads [[pad_input $block "link_data\[$k\]"] getNet]]
  set heads [lsearch -all -inline -glob [lmap pin $pins { pin_name $pin }] */SCD]
  if { [llength $heads] != 1 } {
    fail "link_data\[$k\] pad input reaches [llength $heads] SCD pins ([join $heads { }]), not one"
  }
}

puts "scan enable: $scan_flops SE pins checked, $failures failures"
exit [expr { $failures > 0 }]
