# SCAN CHAIN HEADS BY CLOCK ARRIVAL
# In shift mode the first flop of each chain captures from its link_data scan
# input, so it counts among the port registers whose clock arrivals must stay
# within the port skew limit of their mean. The stitch picks each head by
# location, before the tree exists, and some heads landed in subtrees far from
# that mean: panel A's reader register fifo_word[84] was clocked 1.328 ns after
# it at sign-off (run gate7, limit 1.2 ns; design review DR-57), and on the
# built tree SRAM read-data registers read up to 1.5 ns after it.
# With the tree built, this session reads the shift constraints at the slow
# corner and, in each chain that starts with a rising-edge flop that is no
# port register and whose arrival lies more than 0.1 ns from the mean of the
# other port registers, moves the chain's rising-edge flop nearest that mean
# to the front (in steps of 50 ps; within a step an output port register,
# which hangs on the same kind of branch as the others, then the flop nearest
# the head). The moved flop's neighbours are joined, each scan input keeps the
# net (and any hold cell) that fed its position, and hold is repaired after
# this session. Chains that start with falling-edge flops keep their order.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set constraints $::env(PROJECT_DIR)/constraints
read_sdc $constraints/shift.sdc
read_sdc $constraints/test.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set head_skew 0.10

# Latest rising-edge arrival of clk at a register's clock pin, or "" for a
# register that clk does not clock on its rising edge.
proc rising_arrival { inst } {
  sta::redirect_string_begin
  report_arrival [get_pins [$inst getName]/CLK]
  set text [sta::redirect_string_end]
  if { [regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text all late] } {
    return $late
  }
  return ""
}

proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                 || [string match sg13g2_dly* $master] }]
}

proc output_net { inst } {
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers fed from a net through repeaters, with the pin they are fed on
proc registers_behind { net depth } {
  set found {}
  if { $net == "NULL" || $depth > 6 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    } elseif { [is_repeater $inst] } {
      lappend found {*}[registers_behind [output_net $inst] [expr { $depth + 1 }]]
    }
  }
  return $found
}

# The register whose Q reaches a net through repeaters
proc register_ahead { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc pad_of { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 954 "Port $port has no pad."
}

# Lexical order of integer lists
proc key_less { a b } {
  foreach x $a y $b {
    if { $x < $y } {
      return 1
    }
    if { $x > $y } {
      return 0
    }
  }
  return 0
}

# CHAINS
# Chain k starts behind the link_data[k] pad and ends on the pc_data[k] register.
set heads {}
set orders {}
for { set k 0 } { $k < $chains } { incr k } {
  set head "NULL"
  foreach entry [registers_behind [[[pad_of "link_data\[$k\]"] findITerm p2c] getNet] 0] {
    lassign $entry inst pin
    if { $pin eq "SCD" } {
      set head $inst
    }
  }
  if { $head == "NULL" } {
    utl::error FLW 955 "No scan flop behind link_data\[$k\]."
  }
  set order [list $head]
  set inst $head
  for { set count 0 } { $count < 100000 } { incr count } {
    set next "NULL"
    set q [$inst findITerm Q]
    if { $q == "NULL" } {
      utl::error FLW 959 "Scan flop [$inst getName] ([[$inst getMaster] getName]) has no Q pin."
    }
    foreach entry [registers_behind [$q getNet] 0] {
      lassign $entry load pin
      if { $pin eq "SCD" && [lsearch -exact $order $load] < 0 } {
        set next $load
      }
    }
    if { $next == "NULL" } {
      break
    }
    lappend order $next
    set inst $next
  }
  lappend heads $head
  lappend orders $order
}

# PORT REGISTERS
# Registers whose data input an input pad feeds, and registers that drive an
# output pad. The heads, fed on their scan input, are left out of the mean.
set arrivals {}
set port_registers {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set registers {}
  set p2c [$inst findITerm p2c]
  if { $p2c != "NULL" } {
    foreach entry [registers_behind [$p2c getNet] 0] {
      lassign $entry register pin
      if { $pin eq "D" } {
        lappend registers $register
      }
    }
  }
  set c2p [$inst findITerm c2p]
  if { $c2p != "NULL" } {
    lappend registers [register_ahead [$c2p getNet]]
  }
  foreach register $registers {
    if { $register == "NULL" } {
      continue
    }
    lappend port_registers $register
    if { [lsearch -exact $heads $register] >= 0 } {
      continue
    }
    set late [rising_arrival $register]
    if { $late ne "" } {
      dict set arrivals [$register getName] $late
    }
  }
}
if { [dict size $arrivals] == 0 } {
  utl::error FLW 956 "No port register clocked by clk in shift mode."
}
set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
utl::info FLW 957 "[dict size $arrivals] port registers besides the chain heads, mean clk arrival [format %.3f $mean] ns."

# HEAD MOVES
set report [open $::env(REPORTS_DIR)/scan_heads.rpt w]
puts $report "port registers besides the heads: [dict size $arrivals], mean arrival [format %.3f $mean] ns (shift, slow)"
set moved 0
for { set k 0 } { $k < $chains } { incr k } {
  set order [lindex $orders $k]
  set head [lindex $order 0]
  set late [rising_arrival $head]
  if { $late eq "" } {
    puts $report "chain $k: head [$head getName] is not a rising-edge clk register, kept"
    continue
  }
  if { [lsearch -exact $port_registers $head] >= 0 || abs($late - $mean) <= $head_skew } {
    puts $report "chain $k: head [$head getName] at [format %.3f $late] ns, kept"
    continue
  }
  # The flop nearest the mean in steps of 50 ps; within a step an output port
  # register, which hangs on the same kind of branch as the others, and then
  # the flop nearest the head.
  lassign [$head getLocation] head_x head_y
  set best "NULL"
  set best_key {}
  for { set index 1 } { $index < [llength $order] - 1 } { incr index } {
    set candidate [lindex $order $index]
    set arrival [rising_arrival $candidate]
    if { $arrival eq "" } {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr { abs($x - $head_x) + abs($y - $head_y) }]
    set bucket [expr { int(abs($arrival - $mean) / 0.05) }]
    set key [list $bucket [expr { [dict exists $arrivals [$candidate getName]] ? 0 : 1 }] $distance]
    if { $best == "NULL" || [key_less $key $best_key] } {
      set best $candidate
      set best_key $key
      set best_index $index
      set best_arrival $arrival
    }
  }
  if { $best == "NULL" || abs($best_arrival - $mean) >= abs($late - $mean) } {
    puts $report "chain $k: head [$head getName] at [format %.3f $late] ns, no flop nearer the mean, kept"
    continue
  }
  # pad -> best -> head -> ..., and best's neighbours joined
  set after [lindex $order [expr { $best_index + 1 }]]
  set head_input [[$head findITerm SCD] getNet]
  set best_input [[$best findITerm SCD] getNet]
  set after_input [[$after findITerm SCD] getNet]
  foreach {inst net} [list $best $head_input $head $after_input $after $best_input] {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $net
  }
  puts $report "chain $k: head [$head getName] at [format %.3f $late] ns; [$best getName] at\
    [format %.3f $best_arrival] ns moved to the front from position $best_index"
  incr moved
}
close $report
utl::info FLW 958 "$moved scan chain heads replaced by a flop nearer the port registers' clock arrival."
write_db $::env(RESULTS_DIR)/4_cts.odb
