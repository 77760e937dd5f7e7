Mutation runs
=============

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, from
the text of each expression, and runs every bench run against each of them.

========== ====================== ======================= =======================================
bench       all (bar 26 of 30)     control (bar 14 of 20)  command
========== ====================== ======================= =======================================
8ab9c54     25 caught, 3 proved    14 caught               ``signoff run signoff/dhub.toml
            equivalent (fail)      (pass)                  --only coverage,mutants``
40fead4     27 caught, 3 proved    17 caught, 2 proved     ``signoff run signoff/dhub.toml
            equivalent (pass)      equivalent (pass)       --only bench,mutants``
========== ====================== ======================= =======================================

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

Survivors that remain
---------------------

These are listed as weaknesses of the bench. None is hidden by a change of the design.

- ``reg_file`` CRC_ERRORS saturation stuck at 1. Wrapping that counter needs 65,536 bad lines of
  at least 512 pixels, about 340 ms of simulation. The saturation logic it shares with the other
  link counters is tested on HEADER_ERRORS.
- ``pkt_parser`` CRC match condition inverted. It differs only when the idle entry reaches the
  parser in the cycle right after the CRC entry, which needs a FIFO backlog that the 117.5 MHz
  reader never builds against 50 M entries per second.
- ``line_reader`` read position bit 7 inverted at the frame-base load. The position is right again
  at every line start, so the error lives in the leading blank line; it would show only as a
  wrongly dropped line with panel B leading by three lines in a frame whose base has bit 7 set,
  which no run sets up.
- ``clock_mux`` select of a panel port stuck at 0. In zero-delay simulation the port registers
  take the same values on clk and on the panel clock, so the pins cannot tell them apart without
  the scan chains.
- ``port_out`` divider phase and the link reset synchroniser's second stage never reset. Sign-off
  runs mutants from one start state; no pin behaviour that the bench checks was found to depend
  on them. Not analysed further.
