======================
Release 2.0, run gate10
======================

Run gate10 is run gate9's layout with the ECO route's setup step of 9c9126d: on each path of the
func constraints within ECO_SETUP_MARGIN (0.10 ns) of a setup miss on the final wires, every cell
output over 0.3 ns of slew gets a stronger driver (gate9: 0.6 ns), hold delay cells excepted, in up
to two rounds with the router and the extraction between them. It is ``make signoff NUM_CORES=10
SIGNOFF_ARGS=--record`` at 9c9126d, started at 17:49 on gate9's build. The stages up to the
detailed route have the same inputs as in gate9, so their content stamps held and only the ECO
stage, the final stage, the GDS and sign-off ran again; the ECO passes gave gate9's database
again, and the reroute gate9's wires. The sign-off bench is that of 6a9e159 (the ``short_frames``
cases that end a round on one panel's timer), the documents those of a50869f.

What ran
========

========================== ========== ==================================================================
stage                      finished   note
========================== ========== ==================================================================
ECO passes                 17:59      as in gate9
ECO route                  19:05      full reroute, 0 violations, antenna rounds on 3 nets; setup step
                                      round 1 changed 5 drivers, round 2 found nothing to change
final, GDS                 19:13
sign-off                   19:49      ``signoff run signoff/dhub.toml --record --out build/signoff/full``
========================== ========== ==================================================================

The setup step's first round read -0.559 ns on the routed wires, as gate9's sign-off did, with 25
endpoints within the margin::

    [INFO FLW-0948] Round 1: 25 endpoints within 0.10 ns of a setup miss on the routed wires.
    [INFO FLW-0946] _77699_ sg13g2_nand2_1 to sg13g2_nand2_2 for _35969_.
    [WARNING FLW-0977] No room for sg13g2_inv_4 at _52156_.
    [INFO FLW-0946] _52152_ sg13g2_nand2_1 to sg13g2_nand2_2 for _12410_.
    [INFO FLW-0947] slew_buffer_0 after _52124_ (sg13g2_nand3b_1) on _12382_.
    [INFO FLW-0946] _77590_ sg13g2_nor2_1 to sg13g2_nor2_2 for _35862_.
    [INFO FLW-0947] slew_buffer_1 after _77609_ (sg13g2_o21ai_1) on _35880_.
    Slew, load and setup on the routed wires, after round 1, 5 drivers changed
    worst slack max -0.257
    [INFO FLW-0948] Round 2: 8 endpoints within 0.10 ns of a setup miss on the routed wires.

The sg13g2_inv_1 on 66 fF found no room for an sg13g2_inv_4 beside it, and the step tries no
smaller size, so the read_position paths through it kept that stage. Round 2 had no output left
over 0.3 ns that the first round had not taken.

Sign-off
========

``signoff run signoff/dhub.toml --record --out build/signoff/full`` (lines cut at 104
characters)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    15 of 15 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 236 s
    PASS  placement    3 of 3 items passed, 387 s
    PASS  grid         11 of 11 items passed, 494 s
    PASS  macros       7 of 7 items passed, 499 s
    PASS  parasitics   3 of 3 items passed, 539 s
    PASS  electrical   37 of 37 items passed, 540 s
    PASS  corners      18 of 18 items passed, 540 s
    OPEN  slack        67 of 69 items passed, 540 s
            fail setup/func/slow_1p08V_125C: -0.25678 ns (at least 0), u_core.g_panel[0].u_panel.u_wr
            fail setup/capture/slow_1p08V_125C: -0.25678 ns (at least 0), u_core.g_panel[0].u_panel.u
    PASS  power        5 of 5 items passed, 833 s
    PASS  bench        17 of 17 items passed, 834 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  constrained  33 of 33 items passed, 866 s
    PASS  clocks       44 of 44 items passed, 866 s
    PASS  sdc          40 of 40 items passed, 866 s
    PASS  coverage     3 of 3 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  lvs          23 of 23 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  rtl          6 of 6 items passed, 1592 s
    PASS  routing      5 of 5 items passed, 1671 s
    PASS  gatesim      24 of 24 items passed, 1676 s
    PASS  mutants      2 of 2 items passed, 1859 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: -0.25678 (at least 0.05) [open: -0.559 ns against at least +0.050 (r
    PASS  faults       1 of 1 items passed, 4 s
    SIGNOFF OPEN dhub (not signed off): 28 passed; open: slack, goals; not applicable: frozen, rebuilt

Against run gate9:

=============================== ====================== ======================
figure                          gate9 (cf7ae6b)        gate10 (9c9126d)
=============================== ====================== ======================
setup, func and capture, slow   -0.559 ns (20          -0.257 ns (6 endpoints,
                                endpoints, TNS         TNS -0.820 ns, panel A's
                                -4.879 ns)             reader words_to_fetch)
setup, mbist and shift, slow    +0.174, +0.043 ns      +0.174, +0.043 ns
worst hold                      +0.062 ns (func, fast) +0.062 ns (func, fast)
shift port skew                 0.792 ns               0.792 ns
power, whole workload run       99.4 mW                99.4 mW
IR drop, whole run, VDD         0.167%                 0.167%
mutants, all and control        93.3%, 90%             96.7%, 90%
bench runs                      77 s                   85 s
=============================== ====================== ======================

The worst path (``gate10_worst_paths.rst``) is the same cone as gate9's, from panel A's writer
``words_left[0]`` to the reader's ``words_to_fetch[9]``. Its four hold delay cells (hold15539 of
the clock tree stage, hold17335, hold17430 and hold17431 of the ECO passes) give 2.67 ns of the
path, and no stage on it is now over 0.3 ns of slew. The cone also feeds panel A's SRAM address
and read-enable pins, whose hold the delay cells serve, so the step cannot take them out on the
slow corner alone; in one session with both corners loaded the timer read -2.247 ns of setup and
-4.848 ns of hold on paths that sign-off meets (gate9's record), so neither can judge them there.
What is left to try: a smaller size where the wider cell finds no room, and the hold cells moved
onto the branches to the SRAM pins, judged at the fast corner in a session of its own.

Mutants: 29 of 30 (96.7%) and 18 of 20 control mutants (90%). Panel A's pixel tick stuck at 0
is caught now (6a9e159). The survivors are port A's clock multiplexer select stuck at 0, the
reader's LINK_RESET flag never reset, and panel B's timer restart condition (``started[1]`` stuck
at 0), which differs only for a source that restarts its frame within a round; no bench case
drives such a source (``gate9.rst``).

Peak load and own checks
========================

``signoff run signoff/dhub_peak.toml --only power,ir --out build/signoff/peak`` after the main
sign-off: power and IR pass, 129.9 mW at the peak-load window (101.9 mW in the pads), IR drop
0.172% on VDD and 0.147% on VSS (limit 1.6%).

``make own-checks`` after both gives gate9's figures: scan shift (16 chains of 317 and 318 flops
intact), reset (RTL and netlist), current density (worst Metal1 segment 59.9% of the 56% bound,
TopMetal1 10.4%), spare reach (221.9 um), decap share (205.3%, least tile 25.4%) and the floorplan
check pass, and the clock slew on every tree pin fails at the same pin::

    func     typ_1p20V_25C        168.7      67.3  clock_repeater_422/A (10177, 1)
    FAIL: func typ_1p20V_25C: 168.7 ps at clock_repeater_422/A, over the limit of 150 ps at 1 pins

The setup step changed no clock net, and the reroute laid gate9's clock wires again (``gate9.rst``).

Not run or not judged
=====================

* The release run (``--release``), the hand-off views and the kit's extra rule decks, since
  sign-off is not passed.
* CI: ``.ci/run`` from a fresh clone of 28d4b65 with an empty HOME passed in 15.0 minutes
  (design, bench 17 of 17, coverage, mutants, the flow through global placement, the early run
  and the floorplan check).
