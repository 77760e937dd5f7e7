# LAYER RESERVES
source $::env(PROJECT_FLOW_DIR)/fastroute.tcl
source $::env(PROJECT_FLOW_DIR)/clock_layers.tcl

# SRAM ANTENNA DIODES
# The SRAM abstract carries no antenna areas, so the router's antenna check
# cannot see the gates behind its inputs or the long nets that its outputs
# drive. Every SRAM input and every gate that an SRAM drives gets a diode.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set step [ord::microns_to_dbu 4]
set count 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set places {}
    if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
      lassign [$iterm getAvgXY] found x y
      set y [expr { $y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step }]
      lappend places [list $x $y]
    } else {
      foreach load [$net getITerms] {
        if { [$load getInst] ne $sram && [$load isInputSignal] } {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode "sram_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 995 "Placed $count antenna diodes at the SRAMs."

# REPAIR MARGINS
# Extracted after detailed routing, nets at the SRAMs read up to 1.6 times the
# load and slew that this stage estimated (run preeco: A_DOUT pins at 95 fF for
# a limit of 64, A_DIN pins up to 0.76 ns for 0.595), because they run around
# the macros. The repairs of this stage keep that much in hand, so that the ECO
# finds no slew or load to repair.
set ::env(CAP_MARGIN) 45
set ::env(SLEW_MARGIN) 50

# SETUP-ONLY REPAIR
# Both corners are loaded here, so hold repair would see the panel clocks with
# the slow corner's divider latency at the fast corner and add chains that no
# single corner needs. Hold was repaired a corner at a time after the tree.
# The nets from the port registers to the pads are held from it (port_nets.tcl).
source $::env(PROJECT_FLOW_DIR)/port_nets.tcl
if { [info commands ::repair_timing_both] eq "" } {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper { args } {
    ::hold_port_nets
    ::repair_timing_both -setup {*}$args
    ::release_port_nets
  }
}
