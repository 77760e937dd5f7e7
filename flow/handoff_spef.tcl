read_db $::env(HANDOFF_ODB)
set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_DIR)

# EXTRACTION
# One extraction with the kit's rules, read at each corner with the
# capacitance unit scaled as sign-off and flow/eco.tcl scale it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set raw $folder/work/${name}_extracted.spef
write_spef $raw

set in [open $raw]
set header {}
while { [gets $in line] >= 0 } {
  if { [string match {\*C_UNIT *} $line] } {
    break
  }
  lappend header $line
}
if { $line ne "*C_UNIT 1 PF" } {
  utl::error FLW 970 "Unexpected capacitance unit in the extracted SPEF: '$line'."
}
set body [read $in]
close $in
if { [string first "*D_NET" $body] < 0 } {
  utl::error FLW 971 "The extraction found no routed net."
}

# The database is read flat, so a slash inside a mapped name belongs to the
# name. Such a file gets '|' as its divider, or a reader would look for a
# module there.
set names [string range $body 0 [string first "*D_NET" $body]]
if { [regexp -line {^\*\d+ \S*[^\\\s]/} $names] } {
  set header [lmap line $header { expr { $line eq "*DIVIDER /" ? "*DIVIDER |" : $line } }]
}

# CORNERS
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set out [open $folder/${name}_$corner.spef w]
  puts $out [join $header \n]
  puts $out "*C_UNIT $scale PF"
  puts -nonewline $out $body
  close $out
}
file delete $raw
