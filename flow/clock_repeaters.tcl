# CLOCK MULTIPLEXER INPUTS FROM REGISTERS
# Each panel clock divider drives its clock multiplexer straight from the
# register, which gave 410 ps of slew at the multiplexer input at the typical
# corner. A buffer beside the register now drives that input.
set block [ord::get_db_block]
set mux_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set inserted 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output == "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  foreach pin {A0 A1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set buffer [odb::dbInst_create $block $mux_buffer "clock_mux_buffer_$inserted"]
    set buffered [odb::dbNet_create $block "clock_mux_input_$inserted"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $iterm disconnect
    $iterm connect $buffered
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
utl::info FLW 927 "$inserted clock multiplexer inputs buffered at their registers."

# REPEATERS ON LONG TREE NETS
# The tree builder leaves upper nets that reach leaf buffers 600 to 1,300 um
# from their driver, and the wire alone gave up to 250 ps of slew at those
# inputs at the typical corner. Loads beyond 400 um are grouped (within 300 um
# of the farthest, eight at most) and driven through a chain of sg13g2_buf_16
# spaced evenly along the way, so no wire of the chain runs more than 400 um.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set far [ord::microns_to_dbu 400]
set span [ord::microns_to_dbu 300]
set long_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getFirstOutput] != "NULL" } {
    lappend long_nets $net
  }
}
set repeaters 0
set chains 0
foreach net $long_nets {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set distant {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > $far } {
      lappend distant [list $iterm $x $y $distance]
    }
  }
  set distant [lsort -integer -decreasing -index 3 $distant]
  while { [llength $distant] } {
    lassign [lindex $distant 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $distant {
      lassign $entry iterm x y
      if { [llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $span } {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set distant $rest
    set sum_x 0
    set sum_y 0
    set reach 0
    foreach entry $group {
      lassign $entry iterm x y distance
      incr sum_x $x
      incr sum_y $y
      set reach [expr { max($reach, $distance) }]
    }
    set center_x [expr { $sum_x / [llength $group] }]
    set center_y [expr { $sum_y / [llength $group] }]
    set stages [expr { int(ceil(double($reach) / $far)) - 1 }]
    set input $net
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set repeater [odb::dbInst_create $block $repeater_master "clock_repeater_$repeaters"]
      set output [odb::dbNet_create $block "clock_repeated_$repeaters"]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $input
      [$repeater findITerm X] connect $output
      set fraction [expr { double($stage) / ($stages + 1) }]
      $repeater setLocation [expr { int($driver_x + ($center_x - $driver_x) * $fraction) }] \
        [expr { int($driver_y + ($center_y - $driver_y) * $fraction) }]
      $repeater setPlacementStatus PLACED
      set input $output
      incr repeaters
    }
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $input
    }
    incr chains
  }
}
global_connect
utl::info FLW 926 "$repeaters repeaters in $chains chains on tree nets with loads beyond 400 um."
