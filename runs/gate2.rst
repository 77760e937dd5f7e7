=====================================
Release 2.0, runs gate1 and gate2
=====================================

Release 2.0 gates 3,823 of 4,826 flops behind 156 clock gates (125 of them new) and rebuilds the
clock tree for that structure. Run gate2 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from
an empty build at commit 3e9b3fd, with the RTL of 48098f5 and sign-off's configuration of c8ec727.
It took 162 minutes, while release 1.1 was rebuilt beside it on the same machine. Core power fell
from 41.5 to 19.7 mW and the chip's from 113.7 to 91.9 mW, against the goal of at most 107.5 mW.
Sign-off does not pass yet. Capture setup on one link input, the hold goal, register clock slew at
the typical corner and two test-mode port skews fail. Those items are listed in ``tb/pending``.

Run gate1
=========

Run gate1 was the first build at 48098f5 and was stopped in detailed routing. Its placed and
clock-built database showed three faults (DR-44 to DR-46 of the design review):

* The 32 SRAM read registers of a macro share one gated clock net, which pulled them in global
  placement up to 729 um from their A_DOUT pins (mean 174 um).
* 26 clock gates drove their subtree's root buffer over 100 to 340 um of wire, and 15 tree nets
  kept loads beyond 450 um after one repeater halfway. The global-route estimate gave 12 register
  clock pins over 150 ps at the typical corner, up to 335 ps.
* Every gate drove a sg13g2_buf_16, because the tree builder's root buffer size applies below each
  gate too.

Commit 3e9b3fd places each read register at its pin after global placement, moves each gate beside
the one buffer it drives, makes the root a buf_8, and builds repeater chains with no wire over
400 um. At global route, gate2 had 16 register clock pins over 150 ps by the estimate, worst 216 ps,
against 12 and 335 ps in gate1, and 2 and 188 ps for release 1.0, whose sign-off then read 97 ps.
Worst setup at global route was +0.010 ns at the slow corner (release 1.0: +0.057 ns), so the run
went on to detailed routing.

Verdict
=======

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  bench        17 of 17 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  crossings    15 of 15 items passed, 261 s
    FAIL  slack        66 of 69 items passed, 528 s
            fail setup/capture/slow_1p08V_125C: -0.4296 ns (at least 0), link_data[3] to
              u_core.u_link_rx.fall_data[3]$_DFF_NN0_/D; 1 of 10154 endpoints miss
    PASS  power        5 of 5 items passed, 619 s
    FAIL  clocks       38 of 44 items passed, 1116 s
            fail slew/func/typ_1p20V_25C: 204.66 ps (at most 150), spare_5_4_1/CLK; 14 of 4835 pins over
            fail port_skew/shift/slow_1p08V_125C/clk: 1.3363 ns (at most 1.2),
              u_core.u_spi_slave.miso$_DFF_NN0_/CLK at 4.695, mean 3.359
            fail port_skew/capture/slow_1p08V_125C/clk: 0.66262 ns (at most 0.5),
              u_core.u_link_rx.fall_data[9]$_DFF_NN0_/CLK at 4.021, mean 3.359; 19 of 35 port registers over
            (and the same slew item in shift, capture and mbist)
    PASS  gatesim      24 of 24 items passed, 1380 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  rtl          6 of 6 items passed, 1516 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  routing      5 of 5 items passed, 1895 s
    PASS  lvs          23 of 23 items passed, 2115 s
    FAIL  goals        3 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    SIGNOFF FAIL dhub (not signed off): 27 passed; failed: slack, clocks, goals;
      not applicable: frozen, rebuilt, levels, record

The goals read ``power_mw`` 91.892 (at most 107.5), ``setup_slack_ns`` -0.4296 (at least 0.05)
and ``hold_slack_ns`` 0.003154 (at least 0.02). The gate simulation of both netlists passes all 12
runs, ``test=mbist`` and the workload among them, so the SRAMs are written and read on the
free-running clock (DR-41). The fault ``sram_clock_below_gate`` is caught. The record option wrote
run gate2's figures into ``runs/signoff.csv``.

Power
=====

Sign-off's power step at the typical corner with the workload's activity, by group. The rows for
release 1.0 are run close3's. Both tables come from ``scripts/power_groups.py`` on each run's
``power/instances.tsv``, ``power/clocks.log`` and ``layout/final.v``.

================ ============ ============
group            1.0 (mW)     2.0 (mW)
================ ============ ============
clock network    19.693       10.642
registers        18.365       6.391
logic            2.757        2.304
macros           0.661        0.322
pads             72.248       72.233
core             41.477       19.658
chip             113.724      91.892
================ ============ ============

By unit, with each clock-tree cell shared by the registers it clocks (panels summed, values
rounded):

================================ ============ ============
unit                             1.0 (mW)     2.0 (mW)
================================ ============ ============
line writers (3)                 8.522        3.472
fill loops (3)                   8.440        1.141
line readers (3)                 6.295        3.126
SRAM banks (3)                   5.435        2.228
register file                    3.655        0.868
crossing FIFO                    1.789        1.171
spare cells                      1.562        2.514
phase accumulators (3)           1.496        1.610
timing generators (3)            1.349        0.861
packet parser                    1.027        0.647
port outputs (3)                 0.821        0.933
framelock                        0.388        0.293
link receiver                    0.359        0.464
other units, physical cells      0.338        0.327
pads                             72.248       72.233
================================ ============ ============

The saving is 21.8 mW, inside the 21.1 to 25.9 mW that the power analysis estimated for all 152
candidate groups (``runs/power_analysis.rst``). The spare cells' share rose, because their flops
stay on the free-running clock and now take a larger part of the leaf buffers that they share.
The phase accumulators, port outputs and link receiver stay ungated and move by their share of the
tree only.

Clock tree
==========

From ``scripts/clock_tree_figures.tcl`` on each final database with sign-off's typical-corner
parasitics, in func mode. Arrivals are at the clock pins of the registers on ``clk``.

=============================== ================== ==================
figure                          1.0 (run close3)   2.0 (run gate2)
=============================== ================== ==================
clock gates                     31                 156
registers below a gate          669                3,823
sg13g2_buf_4 in the tree        0                  237
sg13g2_buf_8 in the tree        1,381              1,532
sg13g2_buf_16 in the tree       35                 115
inverters, multiplexers         7, 5               7, 5
insertion delay, median         2.070 ns           2.164 ns
insertion delay, 1% to 99%      0.851 to 2.868 ns  0.924 to 3.019 ns
clock network power             19.693 mW          10.642 mW
=============================== ================== ==================

The tree builder used sg13g2_buf_4 for 237 of its buffers only, so sizing by level is only partly
reached. The 1% to 99% spread of the arrivals is about the same in both releases.

Timing
======

Worst paths from sign-off's reports (``scripts/worst_paths.py``, clock-tree lines left out):

::

    capture/slow_1p08V_125C/setup.rpt
      group clk, slack -0.4296 ns
      from link_data[3]
      to   u_core.u_link_rx.fall_data[3]$_DFF_NN0_
                                    4.0000    4.0000 v input external delay
           1   13.6193    0.1119    0.7466    5.7940 v hold14405/X (sg13g2_dlygate4sd3_1)
           1   56.2183    0.3141    0.9162    6.7102 v hold13474/X (sg13g2_dlygate4sd3_1)
           1   14.9772    0.1195    0.7295    7.6955 v hold13475/X (sg13g2_dlygate4sd3_1)
           2    9.7402    0.0652    0.1704    7.8659 v rebuffer12990/X (sg13g2_buf_1)

    func/slow_1p08V_125C/setup.rpt
      group clk, slack +0.5128 ns
      from u_core.g_panel[1].u_panel.u_loop.increment[1]$_DFF_PN0_
      to   u_core.g_panel[1].u_panel.u_phase.tick$_DFFE_PN0P_

    func/slow_1p08V_125C/hold.rpt
      group link_clk, slack +0.0032 ns
      from link_data[0]
      to   u_core.u_link_rx.fall_data[0]$_DFF_NN0_

    func/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0395 ns
      from u_core.g_panel[2].u_panel.u_reader.read_position[4]$_DFFE_PN0P_
      to   u_core.g_panel[2].u_panel.u_bank.g_macro[2].u_wrap.u_macro (A_ADDR[4])

Gate enables and SRAM read paths, from ``scripts/clock_gate_paths.tcl`` on the final database with
sign-off's parasitics, func mode:

* Clock gate enables: setup +2.115 ns at the slow corner and hold +0.186 ns at the fast corner, at
  worst. No enable is near the critical paths.
* A_DOUT to the read registers: setup +1.205 to +1.530 ns at the slow corner over the 12 macros
  (release 1.0: +0.085 ns, release 1.1: +0.083 ns), hold +2.006 ns or more at the fast corner.
  A_CLK hangs ahead of the read-data gate, so the read registers are clocked later than the macro.

The func and mbist setup margin rose from +0.085 to +0.513 ns. The two misses sit on the link
input. In capture, the link registers are clocked from the test clock through the link clock
multiplexer, whose input comes from a leaf of the core tree. They are clocked about 1.1 ns later
than in release 1.0 and up to 0.66 ns behind the mean of the clk port registers, which the port
skew check also reports. In func, link_data[0]'s hold at the slow corner is +0.003 ns. The
post-route hold passes add delay cells on the link inputs for func hold, and the capture setup of
link_data[3] pays for them. A pass that takes delay cells off paths within the setup margin ahead
of the hold passes was tried on gate2's routed database. It found no cell to take, because the
third cell on link_data[3] comes from the hold passes themselves, so it was stopped before the
reroute and not kept.

Own checks
==========

``make own-checks`` after the sign-off run:

* scan shift: all 16 chains (296 and 297 flops) shift their pattern intact.
* reset: no control output unknown after reset, on RTL and netlist.
* current density: worst Metal1 segment 33.6% of DCCURRENTDENSITY (limit 56%), against 71.4% in
  release 1.0, since the tree carries less current.
* spare distance: farthest cell 224.9 um from a spare group (limit 250 um).
* decap share: every 350 um tile holds decap, the least 27.54% of its row area.
* floorplan: all checks pass.
* clock slew on every tree pin: fails. 260.5 ps at ``clock_repeater_64/A`` at the typical corner
  in every mode, 52 of 8,956 pins over 150 ps. Release 1.0 read 410.4 ps and 67 pins.

Not run on release 2.0 yet: the release run with ``--release``. ``make handoff`` builds its 14
views from gate2's final database, and the kit's extra DRC decks were run on gate2's GDS
(``runs/extra_decks.rst``).

After run gate2
===============

Commit 40ec15f changes the clock tree step for the next build and was judged at global route
only, in a build from gate2's floorplan (variant tap, not signed off):

* the clk inputs of the link and SPI clock multiplexers move three buffer stages up the core tree
  (FLW 922), so the link registers are clocked about 0.49 ns earlier in capture;
* a sg13g2_buf_2 or buf_4 of the tree that has a load beyond 150 um becomes a sg13g2_buf_8
  (FLW 923, 46 buffers), for the leaves that serve the gates' tree and the spare flops.

Estimates at global route with the global-route parasitics, the tap build against gate2's own
global-route database:

=========================================== ============ ============
figure                                      gate2        tap
=========================================== ============ ============
link rise registers, capture, slow (mean)   3.827 ns     3.338 ns
mean of all clk registers, capture, slow    3.527 ns     3.455 ns
register clock pins over 150 ps, typical    16           8
tree pins over 150 ps, typical              40           16
worst tree pin slew, slow                   417 ps       359 ps
worst setup, slow                           +0.010 ns    +0.035 ns
=========================================== ============ ============

Whether this closes the port skew items depends on which registers sign-off counts into their mean,
which was not traced, and the capture setup of ``link_data[3]`` comes from the post-route hold
passes. Both are judged only by the next build from empty.

Next
====

* Take the link and SPI clock multiplexers' test clock from higher up the core tree, so that the
  link registers sit near the mean arrival in capture and shift, and the link input window holds
  both func hold and capture setup.
* Give leaves with loads beyond 150 um a sg13g2_buf_8, and extend the repeater chains to the nets
  that gates and repeaters drive, for the register and tree pins over 150 ps.
