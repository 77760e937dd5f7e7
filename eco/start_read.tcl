# TIMING OF THE START DATABASE
# One mode and one corner a session, as sign-off reads them. The nets that
# gain a load, the read-value endpoints and the clock arrival at the spare
# flops go to READ_OUT as tab-separated lines.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(READ_ODB)

set mode $::env(READ_MODE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
set constraints $::env(PROJECT_DIR)/constraints
if { $mode in {func mbist} } {
  read_sdc $constraints/dhub.sdc
  read_sdc $constraints/$mode.sdc
} else {
  read_sdc $constraints/$mode.sdc
  read_sdc $constraints/test.sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's extraction, with the capacitance unit scaled as sign-off scales it.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $::env(READ_WORK)/start_${mode}_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(READ_SPEF) > $spef
read_spef $spef
file delete $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set out [open $::env(READ_OUT) w]
proc slack_through { net side } {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# NETS THAT GAIN A LOAD
set nets [expr { [info exists ::env(READ_NETS)] ? [split [string trim [read [open $::env(READ_NETS)]]] \n] : {} }]
foreach net $nets {
  puts $out "net\t$net\tsetup\t[slack_through $net max]"
  puts $out "net\t$net\thold\t[slack_through $net min]"
}

# CLOCK ARRIVAL
# Every spare flop, and the register-file flops that the new logic reads or feeds
set flops [get_cells -quiet spare_*]
foreach pattern {write_strobe* control_panel_reset* read_value* skew_status*} {
  set flops [concat $flops [get_cells -quiet u_core.u_reg_file.$pattern]]
}
foreach flop $flops {
  set pin [sta::find_pin [get_full_name $flop]/CLK]
  if { $pin eq "NULL" || $pin eq "" } {
    continue
  }
  puts $out [format "clock\t%s\t%.3f\t%.3f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
