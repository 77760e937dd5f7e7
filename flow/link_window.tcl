# LINK INPUT WINDOW, FOR THE HOLD SESSIONS
# In capture the tester drives link_data 2.0 to 4.0 ns after the clk edge. The
# link rise registers take it on the next rising edge, so their hold wants
# delay on the input; the fall registers take it on the falling edge half a
# cycle later, so their setup bounds that delay. Every link_data pad also
# drives a scan chain head's SCD, whose hold in shift wants the same delay as
# the rise registers'. In shift, where that delay is repaired, the fall
# registers take the input on the falling edge of a 40 ns clock, so their setup
# stays loose; hold repair took the first driver after the pad, ahead of the
# split to the fall register, and strung the rise register's and the chain
# head's delay onto the fall register's path too (run gate2: three delay cells,
# capture setup -0.430 ns on link_data[3]).
#
# So the shift sessions carry the capture setup of those paths as a max delay:
# half the capture clock's period less a margin, from the clk edge (the input
# delays count from it) to the fall registers' D pins. Clock tree, input delays
# and setup uncertainty are capture's own in shift. The repair then keeps delay
# off any driver whose loads include a fall register beyond that budget, and
# puts it after the split. The margin of 0.3 ns is kept for the post-route
# passes' cells and the reroute; the estimate at the clock tree stage itself
# read these paths 0.77 and 1.14 ns below sign-off on gate2's link_data[9] and
# [0], which no later pass touched. The func and mbist sessions repair the fall
# registers' own hold against link_clk (a fraction of a nanosecond on a few
# inputs) and carry no such budget: with link_clk about 1.5 ns earlier at the
# fall registers than the test clock, a budget counted there would refuse those
# repairs. The shift repair takes load off the pads and speeds up the fall
# registers' inputs (on gate2's clock tree database link_data[14] lost 0.34 ns
# of func hold), so a last func pass for link_clk alone follows it, at the
# clock tree stage and after routing. Capture's own sessions time the budget
# natively. Sign-off reads none of this.
#
# That last pass repairs link_clk alone (every other clock is in the session's
# skipped list). The repair chooses the delay cell with the most delay for its
# area, sg13g2_dlygate4sd3_1 (about 0.75 ns at the slow corner), whatever the
# miss: on gate2's clock tree database it put one on link_data[0]'s fall
# register for a miss of 7 ps, and took 0.47 ns of its capture setup. In that
# pass the two larger delay cells are not used, so the repair adds smaller
# steps.
proc link_window { mode constraints skipped } {
  if { $mode in {func mbist} && "clk" in $skipped && "link_clk" ni $skipped } {
    set_dont_use [get_lib_cells {*/sg13g2_dlygate4sd2_1 */sg13g2_dlygate4sd3_1}]
    utl::info FLW 934 "Link window: link_clk pass in $mode without sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1."
    return
  }
  if { $mode ne "shift" } {
    return
  }
  set in [open $constraints/capture.sdc]
  set text [read $in]
  close $in
  if { ![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period] } {
    utl::error FLW 931 "No clk period found in the capture constraints."
  }
  set fall_pins [get_pins -quiet -hierarchical {u_core.u_link_rx.fall_*/D}]
  if { [llength $fall_pins] != 17 } {
    utl::error FLW 932 "Expected 17 link fall register D pins, found [llength $fall_pins]."
  }
  set budget [format %.3f [expr { $period / 2.0 - 0.3 }]]
  set_max_delay $budget -from [get_ports {link_data*}] -to $fall_pins
  utl::info FLW 933 "Link window: max delay $budget ns from link_data to [llength $fall_pins] fall registers in $mode."
}

