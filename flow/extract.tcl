# EXTRACTED PARASITICS
# Routed nets are extracted once, as sign-off extracts them (the kit's
# extraction rules, the technology LEF's via resistances), and each corner
# reads the result with its capacitance unit scaled as sign-off scales it:
# 1.12 at the slow corner, 0.88 at the fast one.
proc read_extracted { spef corners } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set in [open $spef]
  set header {}
  while { [gets $in line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      break
    }
    lappend header $line
  }
  if { $line ne "*C_UNIT 1 PF" } {
    utl::error FLW 964 "Unexpected capacitance unit in the extracted SPEF: '$line'."
  }
  set body [read $in]
  close $in
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set out [open $spef.$corner w]
    puts $out [join $header \n]
    puts $out "*C_UNIT $scale PF"
    puts -nonewline $out $body
    close $out
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
}
