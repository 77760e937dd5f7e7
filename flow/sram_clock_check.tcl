# SRAM CLOCK PINS AHEAD OF THE GATES
# A macro clocked below a clock gate gets an edge only while the gate is open,
# so its writes are lost. Each clock pin is followed back through buffers,
# inverters and multiplexers to a pad, a port or a register.
proc sram_clock_gate { net } {
  set waiting [list $net]
  set seen [dict create]
  while { [llength $waiting] } {
    set waiting [lassign $waiting net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp_* $master] } {
      return $inst
    }
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set pins {A}
    } elseif { [string match sg13g2_mux2_* $master] } {
      set pins {A0 A1}
    } elseif { [string match sg13g2_mux4_* $master] } {
      set pins {A0 A1 A2 A3}
    } else {
      continue
    }
    foreach pin $pins {
      lappend waiting [[$inst findITerm $pin] getNet]
    }
  }
  return "NULL"
}

proc check_sram_clocks { block master } {
  set checked 0
  set gated 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    incr checked
    set net [[$inst findITerm A_CLK] getNet]
    if { $net == "NULL" } {
      utl::error FLW 982 "[$inst getName]/A_CLK is not connected."
    }
    set gate [sram_clock_gate $net]
    if { $gate != "NULL" } {
      utl::warn FLW 983 "[$inst getName]/A_CLK lies below clock gate [$gate getName]."
      incr gated
    }
  }
  if { $checked == 0 } {
    utl::error FLW 982 "No $master instance found."
  }
  if { $gated > 0 } {
    utl::error FLW 982 "$gated of $checked SRAM clock pins lie below a clock gate."
  }
  utl::info FLW 984 "$checked SRAM clock pins checked, none below a clock gate."
}
