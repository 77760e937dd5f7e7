set name $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)

# ONE CORNER
# With several corners loaded, a generated clock's latency mixes them and a
# view can take another corner's clock to output, so each corner has a session
# of its own.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

set spef $folder/${name}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS WITHOUT THE BOARD'S DRIVERS
# The model would count the clock port's driving cell into every arc, so it
# is written without set_driving_cell and the integrator's own drivers apply.
set text {}
foreach file $::env(HANDOFF_SDC) {
  set in [open $file]
  append text [read $in] \n
  close $in
}
regsub -all {\\\n} $text { } text
regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text {} text
set sdc $folder/work/${name}_${mode}_$corner.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]

# The model carries the insertion delay inside the chip, not a source latency.
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name $folder/${name}_${mode}_$corner.lib
