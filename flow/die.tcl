# DIE AND CORE FROM THE PAD RING
source $::env(PROJECT_FLOW_DIR)/pad_plan.tcl
set plan [pad_instances $pad_order $supply_masters]

set db [ord::get_db]
set pad_width [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set corner [ord::dbu_to_microns [[$db findMaster sg13g2_Corner] getWidth]]
set gap $::env(IO_SUPPLY_GAP)

set span 0
dict for { edge names } $plan {
  set length [expr { [llength $names] * $pad_width + [edge_gaps $names] * $gap }]
  utl::info FLW 910 "Edge $edge: [llength $names] pads, $length um between corners."
  set span [expr { max($span, $length) }]
}

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set die [expr { 2.0 * ceil(($span + 2 * ($io_offset + $corner)) / 2.0) }]
set core_offset [expr { $io_offset + $::env(IO_LENGTH) + $::env(IO_CORE_MARGIN) }]

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) "$core_offset $core_offset [expr { $die - $core_offset }] [expr { $die - $core_offset }]"
utl::info FLW 911 "Die $::env(DIE_AREA), core $::env(CORE_AREA)."
