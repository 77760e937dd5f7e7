=======================
Release 2.0, run gate11
=======================

Run gate11 is the first build with the core rings 5.0 um apart (8e996c0): the kit's recommended
rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more
than 50 um, and the 10 um rings stood 4.0 um apart along the north and south core edges. It is
``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` on an empty build folder, started at 04:58
on a working tree whose flow, constraints, RTL and bench equal 8e996c0's (RTL 6517ab5, bench
6a9e159). Every stage ran, since the ring is drawn in the floorplan stage.

What ran
========

========================== ========== ==================================================================
stage                      finished   note
========================== ========== ==================================================================
synthesis, floorplan,      05:03      46,104 cells after synthesis, as in gate9
placement
clock tree and hold        05:05      7 chain heads moved, 3 forwarded-clock registers retapped
global route               05:11
detailed route             05:30      0 violations
ECO passes                 05:40
ECO route                  07:06      full reroute (DRT-1010 on read-back wires), 0 violations, antenna
                                      rounds 144, 27, 2, 0; setup step round 1 changed 2 drivers
final, GDS                 07:17
sign-off                   08:08      ``signoff run signoff/dhub.toml --record --out build/signoff/full``
peak load, own checks      08:39      ``signoff/dhub_peak.toml --only power,ir``, then ``make own-checks``
========================== ========== ==================================================================

The ECO route read +0.078 ns of setup on the routed wires before its setup step, and
+0.225 ns in func after it (gate9's layout read -0.559 ns there). Its slew step put
``slew_buffer_0`` on panel A's ``read_data[27]`` and found no room for an sg13g2_buf_16 at that
buffer or at ``place11566``::

    [INFO FLW-0947] slew_buffer_0 after _52216_ (sg13g2_a22oi_1) on u_core.g_panel\[0\].u_panel.read_data\[27\].
    [WARNING FLW-0977] No room for sg13g2_buf_16 at slew_buffer_0.
    [WARNING FLW-0977] No room for sg13g2_buf_16 at place11566.
    [INFO FLW-0948] Round 1: 1 endpoints within 0.10 ns of a setup miss on the routed wires.

TopMetal2 spacing
=================

``scripts/topmetal2_space.py`` measures the kit's rule TM2.bR, which sign-off's deck does not
report. On run gate11's merged GDS (``make own-topmetal2-space``)::

    TopMetal2 of dhub in .../6_final.gds: 252 merged shapes, 246 parts wider than 5.0 um, 0 spaces under 5.0 um with a parallel run over 50.0 um
    PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

On a floorplan drawn from the same synthesis with the ring settings of 3dd0aa5 (4.0 um; the
floorplan stage in a build folder of its own, its TopMetal2 supply wires streamed to a GDS), the
same check::

    TM2.bR: space 4.00 um over 1983.76 um at (1334.88, 2325.58)
    TM2.bR: space 4.00 um over 1983.76 um at (1334.88, 346.88)
    FAIL: 2 TopMetal2 spaces under 5.0 um beside a line wider than 5.0 um

These are the two places of ``dhub:drc:rule/TM2.bR`` at 3dd0aa5. The kit's own deck
(``run_drc.py --table=topmetal2``, recommended rules on) reported nothing on a drawn pair of
10 um lines 4.0 um apart over 200 um: it writes the rule as a separation between TopMetal2 and
its own wide part, and the coincident edges shield each other. ``make own-topmetal2-space-cases``
runs the check on four drawn cases that break the rule and four that keep it; it failed the four
and passed the four.

Sign-off
========

``signoff run signoff/dhub.toml --record --out build/signoff/full`` (lines cut at 104
characters), with the pending list of gate10::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  crossings    15 of 15 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 922 s
    FAIL  electrical   29 of 37 items passed, 922 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].u
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].u_w
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].
            fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].u_
            fail slew/capture/slow_1p08V_125C: 2 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2
            fail slew/capture/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].
            fail slew/mbist/slow_1p08V_125C: 2 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].
            fail slew/mbist/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[2].u_
    FAIL  slack        69 of 71 items passed, 924 s
            fail pending/setup/func/*: nothing fails under the pending row dhub:slack:setup/func/*: remove t
            fail pending/setup/capture/*: nothing fails under the pending row dhub:slack:setup/capture/*: re
    PASS  corners      18 of 18 items passed, 924 s
    PASS  macros       7 of 7 items passed, 1075 s
    PASS  power        5 of 5 items passed, 1242 s
    PASS  exceptions   3 of 3 items passed, 1295 s
    PASS  clocks       44 of 44 items passed, 1295 s
    PASS  constrained  33 of 33 items passed, 1295 s
    PASS  sdc          40 of 40 items passed, 1295 s
    PASS  grid         11 of 11 items passed, 1583 s
    PASS  coverage     3 of 3 items passed, 1665 s
    PASS  bench        17 of 17 items passed, 1969 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  ir           2 of 2 items passed, 2296 s
    PASS  rtl          6 of 6 items passed, 2632 s
    PASS  routing      5 of 5 items passed, 2676 s
    PASS  lvs          23 of 23 items passed, 2680 s
    PASS  gatesim      24 of 24 items passed, 2821 s
    PASS  mutants      2 of 2 items passed, 3077 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: 0.032177 (at least 0.05) [open: -0.257 ns against at least +0.050 (run gate
    PASS  faults       1 of 1 items passed, 8 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dhub (not signed off): 27 passed; failed: slack, electrical; open: goals; not applicable: f

The slack check failed only on the pending rows of gate10's setup miss, under which nothing fails
now; they are removed. The pending list now holds the setup goal (+0.032 ns), the slew at panel
A's SRAM data pins and the own clock-slew check (``tb/pending``). With that list, ``signoff run
signoff/dhub.toml --only slack,electrical,goals --out build/signoff/pendcheck`` on the same layout
read::

    PASS  slack        69 of 69 items passed, 489 s
    OPEN  electrical   29 of 37 items passed, 489 s
    ERROR goals        1 of 5 items passed, 0 s
            error bench_link_mpps: this run measured no figure bench_link_mpps; ...
            fail setup_slack_ns: 0.032177 (at least 0.05) [open: +0.032 ns against at least +0.050 ...

The goals group's other figures come from checks that ``--only`` left out; the setup goal is read
as open. A whole sign-off run with the new list was not made.

Against run gate10:

=============================== ====================== ======================
figure                          gate10 (9c9126d)       gate11 (8e996c0)
=============================== ====================== ======================
setup, worst of all modes       -0.257 ns (func,       +0.032 ns (shift,
                                capture)               spi_miso output)
setup, func and capture, slow   -0.257 ns              +0.225 ns
setup, mbist, slow              +0.174 ns              +0.232 ns
worst hold                      +0.062 ns (func, fast) +0.064 ns (func, fast)
slew limit                      no pin over            2 pins: panel A SRAM
                                                       A_DIN[25], 0.755 ns
                                                       against 0.595 (slow)
power, whole workload run       99.4 mW                99.4 mW
IR drop, whole run, VDD         0.167%                 0.169%
peak load, power and IR drop    129.9 mW, 0.172%       129.9 mW, 0.173%
cell area (no fill or decap)    821,923 um2            820,599 um2
mutants, all and control        96.7%, 90%             96.7%, 90%
bench runs                      85 s                   129 s
own clock slew, typical         168.7 ps, 1 pin over   170.4 ps, 2 pins over
TopMetal2 rule TM2.bR           2 places (rings 4.0)   0 (rings 5.0 um)
=============================== ====================== ======================

The worst paths are in ``gate11_worst_paths.rst``. The setup goal's worst path is shift mode's
spi_miso output: the miso register (sg13g2_sdfrbpq_2) drives 266 fF at 0.86 ns of slew to the
pad's buffer. The slew misses are on one net: place11566 (sg13g2_buf_4) drives panel A's SRAM
A_DIN[25] pins of macros 2 and 0 about 320 um away, where the ECO route's slew step found no
room for an sg13g2_buf_16 and tries no smaller size. The two clock-tree pins over 150 ps are
sg13g2_buf_16 repeaters about 215 um below their drivers: clock_repeater_95 (after the
sg13g2_buf_8 clock_repeater_94) and clock_repeater_422 on panel C's pixel clock chain.

Peak load and own checks
========================

``signoff run signoff/dhub_peak.toml --only power,ir --out build/signoff/peak``: power 129.9 mW,
IR drop 0.173% VDD (2.08 mV), 0.146% VSS; SIGNOFF PARTIAL (the two groups asked for pass).

``make own-checks``: scan shift (16 chains intact), reset on RTL and netlist, current density
(worst Metal1 segment at 57.3% of the bound of 56% of DCCURRENTDENSITY, every other layer at
most 10.5%), spare reach 224.9 um,
decap 205.8% and 25.52% in the least tile, the floorplan check, the TopMetal2 spacing check and
its cases pass. The clock slew on every tree pin fails: 170.4 ps at clock_repeater_95/A at the
typical corner, 2 pins over 150 ps in every mode (221.4 ps at the slow corner, 9 pins over, where
the check sets no limit).

Continuous integration
======================

``.ci/run`` in a fresh clone of 41da2e8 with an empty HOME, calling ``make ci`` (the README's test
command), passed in 27.0 minutes: the function checks (bench 17 of 17, coverage, mutants with the
same three survivors), the flow through placement, the early sign-off run, the floorplan check and
the TopMetal2 spacing check's eight drawn cases.
