source $::env(PROJECT_FLOW_DIR)/pad_plan.tcl

# PAD SUPPLIES
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# IO ROWS
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PADS
# Pads are spread evenly along each edge, and every supply pad keeps at least
# IO_SUPPLY_GAP to its neighbours.
set plan [pad_instances $pad_order $supply_masters]
set block [ord::get_db_block]
set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
set pad_width 80.0
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]
set row_length [expr { $die - 2 * $row_start }]
set gap $::env(IO_SUPPLY_GAP)

dict for { edge names } $plan {
  set count [llength $names]
  set slack [expr { $row_length - $count * $pad_width - [edge_gaps $names] * $gap }]
  set spacing [expr { $slack / ($count + 1) }]
  set position [expr { $row_start + $spacing }]
  set previous 0
  foreach name $names {
    set supply [pad_is_supply $name]
    if { $supply || $previous } {
      set position [expr { $position + $gap }]
    }
    set location [expr { floor($position) }]
    place_pad -row IO_[string toupper $edge] -location $location $name
    set position [expr { $position + $pad_width + $spacing }]
    set previous $supply
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach edge {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$edge {*}$io_fillers
}
connect_by_abutment

# BOND PADS
set pads [concat {*}[dict values $plan]]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
remove_io_rows
