# Run as: openroad -no_init -exit scripts/clock_tree_figures.tcl, with CHECK_ODB naming a final database,
# SPEF its typical-corner extraction (sign-off's parasitics) and PDK_ROOT set. Prints the clock network's
# cells by master, the registers on gated and free-running clocks, and the core clock's insertion delay
# and skew at the typical corner in func mode.
set platform_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CLOCK NETWORK CELLS
# Buffers and inverters driving a clock net, and every clock gate and clock multiplexer
set cells [dict create]
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_*lgcp_* $master] } {
    dict incr cells $master
    lappend gates $inst
    continue
  }
  if { ![regexp {^sg13g2_(buf|inv|mux2)_} $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      dict incr cells $master
    }
  }
}
dict for {master count} $cells {
  puts [format "CELLS %-20s %5d" $master $count]
}

# REGISTERS BELOW GATES
proc gated_below { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set output [$inst findITerm [expr { [string match sg13g2_inv_* $master] ? "Y" : "X" }]]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        incr count [gated_below [$output getNet]]
      }
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      incr count
    }
  }
  return $count
}
set gated 0
foreach gate $gates {
  incr gated [gated_below [[$gate findITerm GCLK] getNet]]
}
puts "GATES [llength $gates] gating $gated registers"

# CORE CLOCK INSERTION DELAY AND SKEW
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
source constraints/dhub.sdc
source constraints/func.sdc
set_propagated_clock [all_clocks]
set arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk] -rise_clock [get_clocks clk]] {
  set value [get_property $pin arrival_max_rise]
  if { $value ne "" && $value ne "INF" && $value ne "-INF" } {
    lappend arrivals $value
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set sum 0.0
foreach value $arrivals {
  set sum [expr { $sum + $value }]
}
set p1 [lindex $arrivals [expr { int(0.01 * ($count - 1)) }]]
set p50 [lindex $arrivals [expr { int(0.50 * ($count - 1)) }]]
set p99 [lindex $arrivals [expr { int(0.99 * ($count - 1)) }]]
puts [format "CLK registers %d, insertion delay min %.3f, 1%% %.3f, median %.3f, mean %.3f, 99%% %.3f, max %.3f ns (typical, func)" \
  $count [lindex $arrivals 0] $p1 $p50 [expr { $sum / $count }] $p99 [lindex $arrivals end]]
puts [format "CLK skew %.3f ns between the 1%% and 99%% arrivals, %.3f ns in all" [expr { $p99 - $p1 }] \
  [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
