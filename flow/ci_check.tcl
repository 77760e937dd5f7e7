# CHECKS ON THE GLOBALLY PLACED DATABASE
# Each check counts its failures, and the script exits non-zero if any is found.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning of read_sdc. The
# functional mode is read on top of the flow SDC, because with test_mode
# free every register behind a test clock multiplexer has two clocks.
set sdc_files [list $::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] func.sdc]]
foreach sdc_file $sdc_files {
  tee -quiet -variable sdc_log "read_sdc $sdc_file"
  foreach line [split $sdc_log "\n"] {
    if { [regexp -nocase {warning|error} $line] } {
      fail "SDC: $line"
    }
  }
}

# check_setup counts the registers behind the test clock multiplexers as having
# two clocks even with test_mode held low by case analysis, while their clock
# property holds only the functional clock. That warning alone is passed; the
# early sign-off run judges every register's clock in each mode.
tee -quiet -variable setup_log "check_setup -verbose"
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning} $line] && ![regexp {pins with multiple clocks} $line] } {
    fail "check_setup: $line"
  }
}
if { [string length $setup_log] > 0 } {
  puts $setup_log
}

# MACROS
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_y [expr { [lindex [$row getOrigin] 1] % $row_height }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "$name is placed [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name is outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "$name is off the manufacturing grid"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - $row_y) % $row_height } {
    fail "$name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { $first eq $second || [$first getName] > [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if { [llength $macros] != 12 } {
  fail "[llength $macros] SRAMs, not 12"
}

# PADS
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "PAD" && [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "pad [$inst getName] is not placed"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "power grid of $net: $message"
  }
}

if { $failures > 0 } {
  puts "ci-flow: $failures failures"
  exit 1
}
puts "ci-flow: all checks passed"
