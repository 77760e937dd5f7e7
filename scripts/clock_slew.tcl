# Usage: openroad -no_init -exit scripts/clock_slew.tcl, from the project's root, with CHECK_ODB naming the
# final database and PARASITICS the folder of the sign-off SPEF files (CORNER.spef). CLOCK_SLEW_LIMIT_PS
# (default 150) binds at the typical corner, and CLOCK_SLEW_LOGS takes the logs. Each mode and corner is timed in a session of its own.
set limit [expr { [info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 150 }]
set platform_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set corners {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} slow_1p08V_125C
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C} typ_1p20V_25C
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} fast_1p32V_m55C
}
set modes {
  func {constraints/dhub.sdc constraints/func.sdc}
  shift {constraints/shift.sdc constraints/test.sdc}
  capture {constraints/capture.sdc constraints/test.sdc}
  mbist {constraints/dhub.sdc constraints/mbist.sdc}
}

# ONE MODE AND CORNER
if { [info exists ::env(CLOCK_SLEW_MODE)] } {
  set mode $::env(CLOCK_SLEW_MODE)
  set corner $::env(CLOCK_SLEW_CORNER)
  foreach {name libs sram} $corners {
    if { $name eq $corner } {
      foreach lib $libs {
        read_liberty $platform_lib/$lib.lib
      }
      read_liberty ${sram_lib}_$sram.lib
    }
  }
  read_db $::env(CHECK_ODB)
  set spef [file join $::env(PARASITICS) $corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
  foreach file [dict get $modes $mode] {
    source $file
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3

  # Clock pins of registers and macros, and every buffer, inverter, multiplexer
  # and clock gate that leads to one
  set block [ord::get_db_block]
  set pins [dict create]
  set waiting {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
    lappend waiting [[sta::sta_to_db_pin $pin] getNet]
  }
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
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set inputs {A}
    } elseif { [string match sg13g2_mux2_* $master] } {
      set inputs {A0 A1}
    } elseif { [string match sg13g2_mux4_* $master] } {
      set inputs {A0 A1 A2 A3}
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set inputs {CLK}
    } else {
      continue
    }
    dict set pins "[$inst getName]/[[$driver getMTerm] getName]" [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    foreach input $inputs {
      dict set pins "[$inst getName]/$input" [get_pins "[$inst getName]/$input"]
      lappend waiting [[$inst findITerm $input] getNet]
    }
  }

  set register_slew -1.0
  foreach pin [all_registers -clock_pins] {
    set register_slew [expr { max($register_slew, [get_property $pin slew_max] * 1000.0) }]
  }
  set worst -1.0
  set worst_pin ""
  set over 0
  dict for {name pin} $pins {
    set slew [expr { [get_property $pin slew_max] * 1000.0 }]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
    if { $slew > $limit } {
      incr over
      puts [format "OVER %.1f %s" $slew $name]
    }
  }
  puts [format "CLOCK_SLEW %s %s %.1f %s %d %d %.1f" $mode $corner $worst $worst_pin [dict size $pins] $over $register_slew]
  exit 0
}

# ALL MODES AND CORNERS
set failed 0
proc fail { message } {
  global failed
  puts "FAIL: $message"
  set failed 1
}
set odb [file normalize $::env(CHECK_ODB)]
set parasitics [file normalize $::env(PARASITICS)]
set inputs [list $odb]
foreach {corner libs sram} $corners {
  lappend inputs $parasitics/$corner.spef ${sram_lib}_$sram.lib {*}[lmap lib $libs { string cat $platform_lib/$lib.lib }]
}
foreach {mode files} $modes {
  lappend inputs {*}$files
}
foreach file $inputs {
  if { ![file exists $file] } {
    fail "missing $file"
  }
}
if { $failed } {
  exit 1
}

set logs [expr { [info exists ::env(CLOCK_SLEW_LOGS)] ? $::env(CLOCK_SLEW_LOGS) : "build/checks/own/clock_slew" }]
file mkdir $logs
puts [format "%-8s %-16s %9s %9s  %s" mode corner "tree (ps)" "registers" "worst pin (pins read, over $limit ps)"]
foreach {mode files} $modes {
  foreach {corner libs sram} $corners {
    set log [file join $logs clock_slew_${mode}_$corner.log]
    set code [catch {
      exec env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner CHECK_ODB=$odb PARASITICS=$parasitics \
        openroad -no_init -no_splash -threads 4 -exit [info script] >& $log
    } message]
    set line ""
    set channel [open $log]
    foreach text [split [read $channel] \n] {
      if { [string match "CLOCK_SLEW $mode $corner *" $text] } {
        set line $text
      }
    }
    close $channel
    if { $code || ![regexp {^CLOCK_SLEW \S+ \S+ ([0-9.]+) (\S+) (\d+) (\d+) ([0-9.]+)$} $line -> slew pin count over register_slew] || $count == 0 } {
      fail "$mode $corner gave no clock slew (see $log)"
      continue
    }
    puts [format "%-8s %-16s %9.1f %9.1f  %s (%d, %d)" $mode $corner $slew $register_slew $pin $count $over]
    if { [string match typ_* $corner] && $slew > $limit } {
      fail [format "%s %s: %.1f ps at %s, over the limit of %s ps at %d pins" $mode $corner $slew $pin $limit $over]
    }
  }
}
if { $failed } {
  exit 1
}
puts "PASS: clock slew at most $limit ps at the typical corner in every mode"
