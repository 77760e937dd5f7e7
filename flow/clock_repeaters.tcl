# CLOCK MULTIPLEXER INPUTS FROM REGISTERS
# Each panel clock divider drives its clock multiplexer straight from the
# register, which gave 410 ps of slew at the multiplexer input at the typical
# corner. A buffer beside the register now drives that input. The register's
# loads beyond 50 um move behind the same buffer: the scan chain's next flop
# lay 371 um away on one divider, and that wire alone gave the register's
# output, and so the multiplexer input, 356 ps at the typical corner by the
# global route estimate (run gate3). The near loads, the divider's own
# feedback among them, stay on the register, so the divider's own path gains
# no buffer. With loads up to 100 um kept, a scan load 62 um off still gave the
# buffer's input 132.6 ps (run gate4's placement, global route estimate).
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
    lassign [$driver getAvgXY] found x y
    $iterm disconnect
    $iterm connect $buffered
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      if { [$load isInputSignal] && [$load getInst] ne $buffer
           && abs($load_x - $x) + abs($load_y - $y) > [ord::microns_to_dbu 50] } {
        $load disconnect
        $load connect $buffered
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}
utl::info FLW 927 "$inserted clock multiplexer inputs buffered at their registers."

# CLOCK MULTIPLEXER DRIVE
# The RTL's clock multiplexers are sg13g2_mux2_1. The SPI multiplexer drives
# two tree buffers 70 um away, which gave 181 ps at its output at the typical
# corner by the global route estimate (run gate3), so each multiplexer on a
# clock net becomes a sg13g2_mux2_2 of the same function and pins.
set mux_strong [[ord::get_db] findMaster sg13g2_mux2_2]
set muxes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_mux2_1" } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output != "NULL" && [$output getSigType] eq "CLOCK" } {
    $inst swapMaster $mux_strong
    incr muxes
  }
}
utl::info FLW 936 "$muxes clock multiplexers upsized to sg13g2_mux2_2."

# REPEATERS ON LONG TREE NETS
# The tree builder leaves upper nets that reach leaf buffers 600 to 1,300 um
# from their driver, and the wire alone gave up to 250 ps of slew at those
# inputs at the typical corner. Loads beyond 225 um are grouped (within 200 um
# of the farthest, eight at most) and driven through a chain of sg13g2_buf_16
# whose last repeater stands at the group's centre and whose others are spaced
# evenly on the way, so no wire of the chain runs more than 225 um. With 250 um
# the final wires still gave two repeater inputs 153.7 ps at the typical corner
# (run gate7, limit 150); a wire's own slew grows about with the square of its
# length, so 225 um takes about a fifth off that part. With 400
# and 300 um, and the last repeater short of the centre, the global route
# estimate still gave 3 tree pins over 150 ps at the typical corner, up to
# 179 ps (run gate3's placement). The positions are taken on a legal
# placement, and the pass runs again once the repeaters are legal
# (cts_post.tcl): legalisation had moved a tree buffer placed over an SRAM by
# 100 um, which left three registers 254 to 316 um from it at 152 ps. The
# chain's first repeater stands beside the driver where the driver is not a sg13g2_buf_8 or buf_16 (the SPI clock pad
# drove 374 um of wire at 217 ps, run gate3), and where the net also clocks
# registers: the router keeps such a net on the signal layers (see
# clock_layers.tcl), where 300 um gave 153 to 179 ps, and the repeater takes
# the long wire onto a net of buffers alone. That first repeater is a
# sg13g2_buf_8, which drives one net of buffers, beside a driver that may be a
# buf_16 on the same rail segment.
set ::clock_repeaters 0
proc repeat_far_loads { } {
  set block [ord::get_db_block]
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
  set beside_master [[ord::get_db] findMaster sg13g2_buf_8]
  set far [ord::microns_to_dbu 225]
  set span [ord::microns_to_dbu 200]
  set repeaters $::clock_repeaters
  set long_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getFirstOutput] != "NULL" } {
      lappend long_nets $net
    }
  }
  set first_repeater $repeaters
  set chains 0
  foreach net $long_nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set beside [expr { ![regexp {^sg13g2_buf_(8|16)$} [[[[$net getFirstOutput] getInst] getMaster] getName]] }]
    set distant {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![regexp {^sg13g2_(buf|inv|mux2|dlygate|.*lgcp)} [[[$iterm getInst] getMaster] getName]] } {
        set beside 1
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
      foreach entry $group {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr { $sum_x / [llength $group] }]
      set center_y [expr { $sum_y / [llength $group] }]
      set positions {}
      if { $beside } {
        lappend positions [list $driver_x $driver_y]
      }
      set way [expr { abs($center_x - $driver_x) + abs($center_y - $driver_y) }]
      set stages [expr { max(1, int(ceil(double($way) / $far))) }]
      for { set stage 1 } { $stage <= $stages } { incr stage } {
        set fraction [expr { double($stage) / $stages }]
        lappend positions [list [expr { int($driver_x + ($center_x - $driver_x) * $fraction) }] \
          [expr { int($driver_y + ($center_y - $driver_y) * $fraction) }]]
      }
      set input $net
      foreach position $positions {
        set master [expr { $beside && $position eq [lindex $positions 0] ? $beside_master : $repeater_master }]
        set repeater [odb::dbInst_create $block $master "clock_repeater_$repeaters"]
        set output [odb::dbNet_create $block "clock_repeated_$repeaters"]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $input
        [$repeater findITerm X] connect $output
        $repeater setLocation {*}$position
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
  set ::clock_repeaters $repeaters
  global_connect
  utl::info FLW 926 "[expr { $repeaters - $first_repeater }] repeaters in $chains chains on tree nets with loads beyond [ord::dbu_to_microns $far] um."
}
repeat_far_loads
