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
# other port registers, moves a rising-edge flop of the chain near that mean
# and near its scan input pad to the front (ranked below). The moved flop's
# neighbours are joined, each scan input keeps the net (and any hold cell)
# that fed its position, and hold is repaired after this session. Chains
# that start with falling-edge flops keep their order.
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
  # Every flop within head_skew of the mean ranks alike, the others by their
  # distance from it in steps of 50 ps. Within a rank the flop nearest the
  # scan input pad wins, in steps of 50 um, then an output port register,
  # which hangs on the same kind of branch as the others. In run gate8 the
  # 50 ps step nearest the mean held only a flop far from the pad, whose scan
  # input net of 350 fF missed shift hold on the final wires.
  set pad_box [[pad_of "link_data\[$k\]"] getBBox]
  set pad_x [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2 }]
  set pad_y [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]
  set best "NULL"
  set best_key {}
  for { set index 1 } { $index < [llength $order] - 1 } { incr index } {
    set candidate [lindex $order $index]
    set arrival [rising_arrival $candidate]
    if { $arrival eq "" } {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr { abs($x - $pad_x) + abs($y - $pad_y) }]
    set offset [expr { abs($arrival - $mean) }]
    set bucket [expr { $offset <= $head_skew ? 0 : 1 + int(($offset - $head_skew) / 0.05) }]
    set key [list $bucket [expr { $distance / 50000 }] [expr { [dict exists $arrivals [$candidate getName]] ? 0 : 1 }] $distance]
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
utl::info FLW 958 "$moved scan chain heads replaced by a flop nearer the port registers' clock arrival."

# FORWARDED CLOCK REGISTERS
# Each p?_clk register switches on the falling clk edge, which the clk pad
# passes about 0.8 ns after a rising one at the slow corner. clock_balance.tcl
# taps its inverter from the clock-gate tree net of its port, which can lie far
# from the register: in run gate8 port A's register was clocked 1.466 ns after
# the port registers' mean in shift mode (limit 1.2 ns; design review DR-57).
# The inverter therefore moves to the free-running tree net, driven within
# 225 um of the register so that it needs no repeater, whose falling-edge
# arrival plus the inverter's delay lies nearest the mean. A net counts as
# free-running where buffers alone lead from it to a net above the old tap.
# The SRAM clock chains keep their loads, matched to their read registers.
# Repeaters that are left driving nothing are removed.
set half_period [expr { [get_property [get_clocks clk] period] / 2.0 }]

proc falling_latency { pin } {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if { [regexp {\(clk v\) r [0-9.]+:([0-9.]+)} $text all late]
       || [regexp {\(clk v\) r \S+ f [0-9.]+:([0-9.]+)} $text all late] } {
    return [expr { $late - $::half_period }]
  }
  return ""
}

proc buffer_input { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set reach [ord::microns_to_dbu 225]
set retapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_core.g_port*.u_port_out.port_clk* $name] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverter [[[$clock_pin getNet] getFirstOutput] getInst]
  set old_tap [[$inverter findITerm A] getNet]
  set register_latency [falling_latency [get_pins $name/CLK]]
  set tap_latency [falling_latency [get_pins [$inverter getName]/A]]
  if { $register_latency eq "" || $tap_latency eq "" } {
    utl::error FLW 959 "No falling clk arrival at $name."
  }
  set inverter_delay [expr { $register_latency - $tap_latency }]
  set above {}
  for { set net $old_tap } { $net != "NULL" && [llength $above] < 60 } { set net [buffer_input $net] } {
    lappend above [$net getName]
  }
  lassign [$clock_pin getAvgXY] found x y
  set best $old_tap
  set best_error [expr { abs($register_latency - $mean) }]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getSigType] ne "CLOCK" || $driver == "NULL" || $net == $old_tap
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
      continue
    }
    if { [string match sram_clock_* [$net getName]] } {
      continue
    }
    set free 0
    set walk $net
    for { set depth 0 } { $walk != "NULL" && $depth < 60 } { incr depth } {
      if { [lsearch -exact $above [$walk getName]] >= 0 } {
        set free 1
        break
      }
      set walk [buffer_input $walk]
    }
    if { !$free } {
      continue
    }
    set latency [falling_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if { $latency eq "" } {
      continue
    }
    set error [expr { abs($latency + $inverter_delay - $mean) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best == $old_tap } {
    puts $report "$name at [format %.3f $register_latency] ns, tap [$old_tap getName] kept"
    continue
  }
  set old_name [$old_tap getName]
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $best
  set net $old_tap
  while { [llength [$net getITerms]] == 1 && [string match clock_repeater_* [[[$net getFirstOutput] getInst] getName]] } {
    set repeater [[$net getFirstOutput] getInst]
    set input [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    set net $input
  }
  set new_latency [format %.3f [falling_latency [get_pins $name/CLK]]]
  puts $report "$name at [format %.3f $register_latency] ns from $old_name; at $new_latency ns from [$best getName]"
  utl::info FLW 960 "$name clocked from [$best getName] at $new_latency ns, was [format %.3f $register_latency] ns."
  incr retapped
}
utl::info FLW 961 "$retapped forwarded-clock registers moved to a tree net nearer the mean arrival."
close $report
write_db $::env(RESULTS_DIR)/4_cts.odb
