==================================
Release 2.0, runs gate6 and gate7
==================================

Both builds carry the repairs found by driving release 2.0 at its pins (design review DR-59 to
DR-64) and the flow changes after run gate5. Each is ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from an empty build, side by side on this machine:

========= ========================= ================================================ ==============
run       commit                    what it carries                                  reached
========= ========================= ================================================ ==============
gate6     RTL c2331a9, flow fca61d0 the first RTL repair (without the space check    sign-off, read
                                    after LINK_RESET of d87dda1), the ECO route's    against a later
                                    slew step, no antenna rounds at the route stage  tree
gate7     2ee3e79, sign-off at      every RTL repair, the flow of gate6              sign-off, peak
          b5ee648                                                                    load, own checks
========= ========================= ================================================ ==============

Run gate7 is the layout of record. Its stages ran at 2ee3e79; the sign-off read the bench and the
configuration of b5ee648, whose RTL, constraints and flow inputs of the layout are the same (the
later commits changed the bench and the ECO route's driver buffers and write order, which this
build did not use). Run gate6 was started before the last RTL change; its sign-off read the tree
as it then stood, so its function, RTL and gate-simulation items compare a netlist with newer RTL
and do not count.

Run gate7
=========

Stage times: synthesis to the clock tree 10 minutes, global route 19 (122 iterations of timing
repair, see below), detailed route 50, ECO passes 10, ECO route 100 (full reroute, three antenna
rounds, slew step), final and GDS 11, sign-off 62, peak-load run and own checks after it.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 177 s
    FAIL  antenna      1 of 2 items passed, 268 s
            fail pending/nets: nothing fails under the pending row dhub:antenna:nets: remove the row
    PASS  equiv        6 of 6 items passed, 273 s
    FAIL  electrical   37 of 39 items passed, 967 s
            fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        67 of 69 items passed, 975 s
            fail setup/capture/typ_1p20V_25C: -0.19472 ns (at least 0), u_core.g_port[0].u_port_out.port_data[0]$_DFF_PN0_/Q
                 to u_core.g_port[0].u_port_out.port_data[6]$_DFF_PN0_/SCD; 1 of 10736 endpoints miss
            fail setup/capture/slow_1p08V_125C: -5.881 ns (at least 0), the same path
    PASS  coverage     3 of 3 items passed, 1022 s
    PASS  bench        17 of 17 items passed, 1078 s
    OPEN  clocks       43 of 44 items passed, 1120 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.3283 ns (at most 1.2),
                 u_core.g_panel[0].u_panel.u_reader.fifo_word[84]$_DFF_PN0_/CLK at 5.372, mean 4.043; 3 of 99 port registers over
    PASS  power        5 of 5 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  lvs          23 of 23 items passed, 2408 s
    PASS  rtl          6 of 6 items passed, 2430 s
    PASS  gatesim      24 of 24 items passed, 2451 s
    PASS  drc          3 of 3 items passed, 2471 s
    PASS  mutants      2 of 2 items passed, 2669 s
    FAIL  routing      4 of 7 items passed, 3298 s
            fail rules/Min_Area/Metal2: 15293 ...
            fail rules/Min_Area/Metal3: 2944 ...
            fail rules/Min_Area/Metal4: 1064 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  goals        4 of 6 items passed, 0 s
            fail setup_slack_ns: -5.881 (at least 0.05)
    SIGNOFF FAIL dhub (not signed off): 24 passed; failed: routing, antenna, slack, electrical, goals; open: clocks

The antenna and electrical failures are pending rows of run gate5 that nothing fails under any
more: no antenna net, and no pin over its slew or load limit in any mode or corner. ``tb/pending``
now lists gate7's misses.

Against run gate5:

============================== ====================== ======================
figure                         gate5 (e56779e)        gate7 (2ee3e79)
============================== ====================== ======================
setup, func and mbist, slow    -1.262 ns              +0.090 ns
setup, capture, slow           -1.262 ns              -5.881 ns (one SCD)
worst hold (goal +0.020)       +0.008 ns              +0.039 ns (func, fast)
antenna nets                   1                      0
pins over slew or load         3 and 2                0
shift port skew                1.968 ns               1.328 ns
register clock slew, typical   69.7 ps                66.9 ps
router check markers           0                      19,301 (Min_Area)
kit DRC markers                0                      0
power, whole workload run      98.0 mW                99.0 mW
IR drop, whole run, VDD        0.193%                 0.166%
synthesised cells (flops)      40,212 (4,826)         44,473 (5,028)
============================== ====================== ======================

Power over the whole workload run splits into pads 72.2 mW, clock network 16.8, registers 7.2,
logic 2.5 and macros 0.3 mW. The 24-bit ring positions and the tag, reader and framelock repairs
added 202 flops and about 4,300 cells after synthesis, ABC's buffers included.

Minimum-area markers
--------------------

The ECO route's new slew step extracts the routed chip to judge slew and load on the final wires.
It found no pin over its limit (worst func setup +0.090 ns at that point), so it changed nothing,
but the database was written after the extraction, and the extraction drops the router's
minimum-area patches from every wire. The kit's DRC deck passed on the GDS; the router's own check
in sign-off counted 19,301 markers. Run gate6 shows the same (15,389, 3,045 and 1,074). The flow
now writes the routed database, with its fill, before that extraction and again only when a driver
changed (26ccd66); the next build judges it.

Capture setup on a scan branch
------------------------------

The worst capture path runs from ``port_data[0]`` to the scan input of ``port_data[6]`` of port A
through 89 ``rebuffer*`` sg13g2_buf_1 cells, 13.38 ns of its 19.03 ns arrival at the slow corner
(``gate7_worst_paths.rst``). The global route stage's timing repair put them there, inserting 90
buffers over 122 iterations, while it
tried to mend the pa_data[0] port budget, which the pad's own delay bounds::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.731 |      -73.7 |      -79.0 |    102 | pa_data[0]
     122* |       0 |       1 |       90 |      0 |     0 |    +0.0% |   -1.725 |      -73.6 |      -78.9 |    102 | pa_data[0]

The chain sits on the branch from the port register's output to the next scan input. Shift and
func do not time it tightly, capture does. Run gate6's repair took the same course on pa_data[15]
without a failing path. Not mended yet: the port registers' output nets should be kept out of that
repair (their comment in the RTL already says that nothing may sit between them and the pads), or
the chains removed after it.

Shift port skew
---------------

The three port registers over 1.2 ns are scan chain ends whose scan-out ports count as ports in
shift mode, worst ``fifo_word[84]`` of panel A's reader at 5.372 ns against a mean of 4.043 ns.
Port A's forwarded-clock register, the worst register of runs gate4 and gate5, is no longer among
them. Not traced further.

Peak load and own checks
------------------------

``signoff run signoff/dhub_peak.toml --only power,ir`` (window 681,787 to 786,295 ns of the
workload run, activity counted over it)::

    PASS  power        5 of 5 items passed, 320 s
    PASS  ir           2 of 2 items passed, 805 s
    figures: power_mw=129.57

=============================== ====================== ======================
figure                          whole workload run     peak-load window
=============================== ====================== ======================
power                           99.0 mW                129.6 mW
of it in the pads               72.2 mW                101.9 mW
core (clock, registers, logic,  26.8 mW                27.6 mW
macros, leakage)
IR drop VDD, VSS (limit 1.6%)   0.166%, 0.123%         0.170%, 0.126%
=============================== ====================== ======================

The own current-density check read the peak run's currents: worst Metal1 segment 39.5% of its
bound (56% of DCCURRENTDENSITY), TopMetal1 10.4%, every other layer and cut at most 7.7%. Scan
shift (16 chains intact), reset (RTL and netlist), spare reach (222.5 um) and decap share (27.49%
least tile) pass. The clock-slew check on every tree pin fails at 153.7 ps at
``clock_repeater_459/A`` at the typical corner, 2 pins over 150 ps, in every mode (gate5:
202.1 ps, 5 pins). The floorplan check fails one item, ``chain 6 does not end on the pc_data[6]
port register``: its trace follows buffers and delay cells up to 64 levels a hop, and the hop
behind the 89 rebuffers above is deeper, while the scan-shift simulation shifts that chain intact.
Its spare reach reads 237.6 um (gate5's 282.2 um of DR-58 is not repeated).

New bench tests on release 2.0's RTL
------------------------------------

Each test of DR-59 to DR-64 was run on the RTL of ff671e2 before the repair and failed there, for
example::

    link_reset_reader a: panel A showed 680 pixels that are not black among 1482 between LINK_RESET and the next vsync, expected 0
    link_reset_reader b: LINES_BLACK of panel B rose by 12 ... expected 0
    link_reset_reader c: lines 1 to 11 after the frame read AAAAAADDDDD (D dropped, A accepted), expected DDDDDDDAAAA for r = 2,048
    link_reset_packet: HEADER_ERRORS went from 0 to 1; FRAME_COUNT went from 0 to 1; panel A DE high in 1626 panel clocks, expected none
    link_errors: HEADER_ERRORS reads 5, expected 4 to 4
    ring alias: 3/0/0 lines shown torn on panels A/B/C, expected 0
    tag alias: panel A row 1 after frame 4 line 0 shows frame 2 line 1 with DE high, expected black
    short frames, V_ACTIVE 1: FRAME_COUNT reads 1, expected 5
    short frames, V_ACTIVE 2, 3 and 4: FRAME_COUNT reads 2, expected 6; FRAMELOCK_STATUS 0x00070000, SKEW_FAULT expected 010

Case d of ``link_reset_reader`` and ``ring_alias_c`` were added against two survivors of the
mutant run (the reader's flags not cleared by PANEL_RESET, panel C's begun flag stuck); each fails
on its mutant built by hand (12 black lines, 3 torn lines on panel C) and passes on the RTL. A
third survivor, the reader's LINK_RESET flag without its asynchronous reset, is unobservable:
CONTROL resets with PANEL_RESET set, whose synchronous clear takes priority.

Run gate6
=========

Run gate6 built the RTL of c2331a9 with the flow of fca61d0. Its ECO route took the full reroute
(DRT-1010 on read-back wires, as before), converged to 0 violations, and its antenna rounds went
from 63 to 6, 1 and 0 nets. The slew step found one net over its limit, a sg13g2_a22oi_1 at
2.75 ns (limit 2.507) driving a long net to a repair buffer, and that kind has no larger size, so
the net stayed. The flow since buffers such a driver (cada4ab, not yet built). Its sign-off read
the tree of about 05:00, with the later RTL, so its function items do not apply. On the layout:
antenna clean, two pins over the slew limit (the net above), hold -0.192 ns in shift and capture
at the slow corner on ``link_data[0]`` to ``rise_data[0]`` (DR-55), shift port skew 1.776 ns at the
SPI ``miso`` register, two Metal2 spacing markers from the kit's DRC and the router's check, and
the same minimum-area markers as gate7.

Not run or not judged
=====================

* The release run (``--release``), the hand-off views and the kit's extra rule decks were not run
  on gate7, since its sign-off fails.
* The driver buffer of the slew step, the wider search for buffer spots and the write order of
  the ECO route (cada4ab, 26ccd66) were not exercised by a build.
