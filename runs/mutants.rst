Mutation runs
=============

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, from
the text of each expression, and runs every bench run against each of them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - command
   * - 8ab9c54
     - 25 caught, 3 proved equivalent (fail)
     - 14 caught (pass)
     - ``signoff run signoff/dhub.toml --only coverage,mutants``
   * - 40fead4
     - 27 caught, 3 proved equivalent (pass)
     - 17 caught, 2 proved equivalent (pass)
     - ``signoff run signoff/dhub.toml --only bench,mutants``
   * - working tree on top of aaaba4d
     - 29 caught, 2 proved equivalent, 1 set aside (pass)
     - 19 caught, 2 proved equivalent (pass)
     - ``signoff run signoff/dhub.toml --only bench,mutants``

The first run's survivors led to new checks in the bench:

- an exact model of the phase accumulator in the panel monitors, which keeps the set of start
  values that fit every pixel tick while KP and KI are 0 (caught the prefix-adder mutant in
  ``phase_acc``);
- a loop phase with the panels 12% slower than the source, in which INCREMENT must rise above
  NOMINAL_INC and stay within its limits (caught the stuck resume and clear of ``fill_loop``);
- bad-CRC lines in tag slots 5 to 7 while slots 1 to 3 hold good lines (caught the tag index bit
  of the reader);
- the MBIST run time from the START write to the MBIST_DONE interrupt, 5,120 to 5,136 clk cycles
  (caught the early end of the descending march elements);
- HEADER_ERRORS saturating at 0xFFFF after 65,537 bad headers, and FILL and its reference being
  whole multiples of the words per line.

Survivors of 40fead4
--------------------

The third run is the working tree on top of aaaba4d, with the bench changes below. Four of the six
survivors of 40fead4 now fail a bench run. The other two are argued below: one is equivalent on
every input that the specification allows, the other is a long counter.

.. list-table::
   :header-rows: 1
   :widths: 30 14 42 14

   * - mutant
     - run
     - stimulus and check
     - result
   * - ``pkt_parser``: ``state == CRC_WORD`` inverted as the condition of the ``crc_match`` update
     - link_errors
     - clk stopped for 60 ns around the end of six packets, so the CRC entry and the idle entry
       behind it wait in the FIFO together. Every line must be shown, CRC_ERRORS must not move and
       FIFO_OVERFLOW must stay clear.
     - caught
   * - ``line_reader`` (panel B): bit 7 of the read position inverted where it is kept at a stale
       vsync
     - skew_beyond
     - VC 1 silent for one frame, then back. Its next line 0 must be accepted and shown, and panel
       B's LINES_DROPPED must stay 0.
     - caught
   * - ``port_out`` (panel C): divider twin flop ``phase`` never reset
     - clocks (new)
     - rst_n of 100, 108.51 and 100 ns, each panel release landing once near each panel clock phase.
       Line 0 must start in the same clk cycle on all three ports.
     - caught
   * - ``reset_sync`` of the link domain: second stage never reset
     - reset_min
     - rst_n with ``link_clk`` stopped in mid-packet, ``link_clk`` back only after LINK_RESET is
       released, then three good packets. LINES_ACCEPTED 3, error counters 0, FIFO_OVERFLOW clear.
     - caught
   * - ``clock_mux`` of panel B's port: select stuck at 0
     - none
     - equivalent at the pins on every allowed input
     - survives
   * - ``reg_file``: ``link_count[i] != 16'hFFFF`` stuck at 1 for CRC_ERRORS
     - none
     - needs 65,536 bad lines first
     - survives

The CRC match flag is written in the CRC_WORD state, and the mutant writes it in every other state.
With a gap before the idle entry, the mutated flag is written again from the CRC entry still held in
the read register, which is why no run saw it. Back to back, the line commits with the flag of its
last payload word and is shown black. Entries arrive back to back only after ``clk`` has stopped,
which the specification does not rule out. It gives the FIFO's depth and its overflow flag for the
case where ``clk`` falls behind the link. A first version stopped ``clk`` for 100 ns and set
FIFO_OVERFLOW, because the write side sees the read pointer two ``link_clk`` edges late and counts
itself full while fewer than eight entries wait. The run now stops ``clk`` for three link cycles.

The mutated bit of the read position is not on the frame-base load, as we wrote before, but on the
path that keeps the position when the latched frame is stale. A stale frame needs a vsync that finds
the source of a panel without a new frame, which only a timeout round gives. With 512-pixel lines the
kept position is a multiple of 256 words, so the flipped bit moves it 128 words ahead. The next line 0
of VC 1 starts exactly at the kept position, because frame bases run on, and the space check then
sees it 3,968 words ahead and drops it::

    2012.900 us ERROR panel B: row 0 of source frame 205 shown black, the line was sent good
    2034.884 us ERROR VC 1 back after a silent frame: panel B LINES_DROPPED reads 1, expected 0 to 0

The divider twin flop without reset keeps toggling while rst_n is low, so a reset with an odd number
of ``clk`` edges leaves it one ``clk`` cycle out of step with its divider. The panel then advances its
accumulator on the other ``clk`` edge, and its pixels reach the port one or two panel clocks early.
The three resets of the clocks run start at the same panel clock phase and the second is one ``clk``
period longer, so a flop that missed its reset comes out of the first and the third in opposite
states. The mutant failed after the third reset::

    178.975 us ERROR after rst_n 2, release on a falling panel clock edge: first pixel of line 0 at
    178969.060, 178969.060 and 178935.020 ns on panels A, B and C

Without its reset the second stage of the link reset synchroniser keeps the link side out of reset
until ``link_clk`` runs again. The read side of the FIFO restarts from zero against the write side's
old pointer, and the first ``link_clk`` edges then reset the write side under it. The run read
HEADER_ERRORS 1 and FIFO_OVERFLOW set. A stop of ``link_clk`` at a write pointer of 0 would hide it,
so the run stops the link three times, five link cycles apart.

Equivalent and long survivors
-----------------------------

The panel clock mux selects the divided clock outside test mode with or without the mutant.
``test_mode`` may change only while ``rst_n`` is low, and a reset must follow (Zofingen-DHUB
specification, section Test). Test mode therefore always begins from reset, with every PANEL_RESET bit set, the port hold
flags set and the pixel registers clear. The port registers' inputs then change only at the ``clk``
edges where the panel clock falls. The pixel registers and the hold flag load with ``panel_step``,
and the only other change, the clear of the pixel registers, needs PANEL_RESET to be set again. In
test mode the SPI frame logic is reset by ``rst_n`` alone and takes one frame per reset, so no second
write can set it. A register that samples such an input at every ``clk`` edge shows the same values
as one that samples it at every second edge, the one after each change. The mutant therefore changes
no pin on any input that keeps the rule on ``test_mode``. It is seen when PANEL_RESET lands after
``test_mode`` has risen with ``rst_n`` high, which the rule forbids.

CRC_ERRORS wraps only at the 65,536th committed line with a bad CRC. Every such line has a valid header,
so at least 512 pixels and 259 link cycles (5.18 us). That is 340 ms of link traffic against 21.2 ms
simulated by all eleven runs together, so no run within the bench's 40 s reaches it. The mutant is not
equivalent. The saturation of HEADER_ERRORS, written in the same loop, is tested to 0xFFFF in
link_errors.

Other bench changes
-------------------

- The spi run now enters and leaves test mode only while ``rst_n`` is low, as the specification
  requires, and checks that the panel pins are driven low in test mode.
- The new clocks run simulates 0.24 ms, and the other additions 0.62 ms, so the eleven runs simulate
  21.2 ms against 20.3 ms before. The runs took between 31.6 s and 37.7 s in three sign-off runs on a
  machine shared with a layout run (load average 8 to 15). Before the change they took 22.4 s on a quiet
  machine and 33.9 s under the same kind of load.
- Gate-level simulation of the new runs has not been run.
