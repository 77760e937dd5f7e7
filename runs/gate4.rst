============================================
Release 2.0, runs gate3, gate4 and gate5
============================================

Three builds from empty followed run gate2, each ``make signoff NUM_CORES=8`` (gate4 and gate5 with
``SIGNOFF_ARGS=--record``) in a build of its own on this machine, gate4 and gate5 side by side:

========= ======== ============================================================ =====================
run       commit   what it carries                                              reached
========= ======== ============================================================ =====================
gate3     0b7e747  DR-50 to DR-52: link input window in the hold passes, test   ECO passes (stopped
                   clock taps two and three stages up the tree, leaves at their in the ECO reroute)
                   registers
gate4     a772f74  gate3 and DR-53's first version: clock nets on Metal4 and    sign-off and own
                   above, repeater chains to the loads' centre at 300 um        checks
gate5     e56779e  gate4 with the chains measured on a legal placement and      see section Run gate5
                   again once legal, at 250 um
========= ======== ============================================================ =====================

Sign-off does not pass yet. Run gate4 closes the items of run gate2 that its changes aimed at: the
capture setup on ``link_data[3]`` (+0.057 ns at worst in capture now, against -0.430), register
clock slew at the typical corner and the capture port skew. It fails on new items that come from
the ECO stage's full reroute and the deeper tree: two antenna nets, nine pins over the slew limit
at the slow corner, hold at the slow corner in shift (-0.140 ns) and capture (-0.023 ns), the shift
port skew of one forwarded-clock register (1.304 ns, at most 1.2) and so the hold goal. Those are
DR-54 to DR-57 of the design review. Run gate5 trades some of them for others (section Run
gate5); ``tb/pending`` lists gate5's misses.

Run gate4's sign-off (``make signoff`` at a772f74):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  crossings    15 of 15 items passed, 151 s
    PASS  bench        17 of 17 items passed, 435 s
    FAIL  antenna      0 of 1 items passed, 467 s
    PASS  parasitics   3 of 3 items passed, 843 s
    FAIL  electrical   33 of 37 items passed, 847 s
    FAIL  slack        67 of 70 items passed, 857 s
    PASS  corners      18 of 18 items passed, 860 s
    PASS  grid         11 of 11 items passed, 873 s
    PASS  coverage     3 of 3 items passed, 1036 s
    PASS  macros       7 of 7 items passed, 1237 s
    PASS  exceptions   3 of 3 items passed, 1494 s
    FAIL  clocks       43 of 46 items passed, 1494 s
    PASS  constrained  33 of 33 items passed, 1495 s
    PASS  sdc          40 of 40 items passed, 1495 s
    PASS  power        5 of 5 items passed, 2268 s
    PASS  gatesim      24 of 24 items passed, 2570 s
    PASS  rtl          6 of 6 items passed, 2844 s
    PASS  mutants      2 of 2 items passed, 2925 s
    PASS  ir           2 of 2 items passed, 2971 s
    PASS  drc          3 of 3 items passed, 3301 s
    PASS  lvs          23 of 23 items passed, 3415 s
    PASS  routing      5 of 5 items passed, 3438 s
    FAIL  goals        4 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF FAIL dhub (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, record

The goals read ``power_mw`` 95.162 (at most 107.5), ``setup_slack_ns`` +0.0572 (at least 0.05) and
``hold_slack_ns`` -0.1400 (at least 0.02). The record option wrote gate4's figures into
``runs/signoff.csv``. The ``pending`` items under slack, clocks and goals are rows of
``tb/pending`` for gate2's misses that no longer fail; they were removed after the run. The
mutant check caught 28 of 30 (85% needed); its survivors are port A's clock multiplexer select
stuck at 0, which the locked bench does not observe, and the MBIST enable of DR-49.

Run gate3
=========

Run gate3 was stopped in the ECO stage's reroute, after its ECO passes, once its global-route
database had shown that the own clock-slew check would fail again. Figures of that database with
the global-route parasitics, one mode and corner a session:

* tree pins over 150 ps at the typical corner, func: 34 of 8,952, worst 360.7 ps at
  ``clock_repeater_30/A``. The 328 um wire to it from the previous repeater had 1,228 um of route
  guides, 863 um of them on Metal3: it ran around an SRAM row, since the SRAMs block Metal1 to
  Metal4. No register clock pin was over 150 ps.
* worst setup at the slow corner +0.026 ns; worst hold before the ECO passes -0.072 ns (slow) and
  -0.155 ns (fast).

Its ECO passes, with the extracted parasitics of the routed database, ended at capture setup
+0.298 ns and hold +0.080 ns or more in every session; the last link_clk-only pass found nothing
to repair.

Clock-slew experiments
======================

Each change was judged on gate3's placement: its databases up to ``3_place`` in a build of its own,
the clock tree stage and global route run again, and the tree pins read at the typical corner in
func with the global-route parasitics (a probe script kept out of the project; the own check reads
the extracted parasitics of a final database).

================================================================= ========= =========
change (each on top of the one above unless said)                 pins over worst
                                                                  150 ps    (ps)
================================================================= ========= =========
gate3 as built                                                    34        360.7
clock nets on Metal3 and above (gate3's tree, routing only)       24
clock nets on Metal4 and above (gate3's tree, routing only)       13        356.3
divider buffer takes the divider's far load, clock multiplexers   3         154.8
mux2_2, first repeater beside a weak driver, buf_8 with a load
beyond 250 um to buf_16 (chains at 400 um)
the same at 300 um                                                2         179.4
chains end at their loads' centre and start beside a driver whose 0         140.0
net clocks registers (300 um)
run gate4's own global route (divider loads within 100 um kept)   0         141.4
the same at 250 um                                                3         152.5
chains measured on a legal placement and again once legal         0         132.6
run gate5's own global route (divider loads beyond 50 um moved)   0         122.6
================================================================= ========= =========

The 250 um step alone did worse, because legalisation had moved a tree buffer placed over an SRAM
by 100 um after the chains were drawn, which left three registers 254 to 316 um from it. The
router keeps a clock net that also clocks registers on the signal layers, which is why such nets
get their first repeater beside the driver. At global route the clock-on-Metal4 builds had no
overflow, and the port registers' clock arrivals in capture and shift lay within 0.35 ns of the
mean by the same estimate.

Run gate4
=========

Power
-----

Sign-off's power step at the typical corner with the workload's activity, from
``scripts/power_groups.py`` (run gate2's figures beside it):

================ ============ ============
group            gate2 (mW)   gate4 (mW)
================ ============ ============
clock network    10.642       13.843
registers        6.391        6.396
logic            2.304        2.371
macros           0.322        0.322
pads             72.233       72.230
core             19.658       22.932
chip             91.892       95.162
================ ============ ============

The clock network rose by 3.2 mW with the repeater chains (321 sg13g2_buf_16 against 115) and
stays 10.3 mW under the goal of 107.5 mW for the chip.

Clock tree
----------

From ``scripts/clock_tree_figures.tcl`` on gate4's final database with sign-off's typical-corner
parasitics, func mode:

=============================== ================== ==================
figure                          gate2              gate4
=============================== ================== ==================
clock gates                     156                156
sg13g2_buf_4 in the tree        237                218
sg13g2_buf_8 in the tree        1,532              1,545
sg13g2_buf_16 in the tree       115                321
multiplexers                    5 (mux2_1)         5 (mux2_2)
insertion delay, median         2.164 ns           2.338 ns
insertion delay, 1% to 99%      0.924 to 3.019 ns  0.996 to 3.283 ns
clock network power             10.642 mW          13.843 mW
=============================== ================== ==================

Timing
------

Worst paths from sign-off's reports (``scripts/worst_paths.py``):

::

    capture/slow_1p08V_125C/setup.rpt
      group clk, slack +0.0572 ns
      from u_core.u_spi_slave.address[3]$_DFFE_PN0P_
      to   u_core.u_reg_file.read_value[6]$_DFF_PN0_

    func/slow_1p08V_125C/setup.rpt
      group path, slack +0.3324 ns (the same path)

    shift/slow_1p08V_125C/hold.rpt
      group clk, slack -0.1400 ns
      from link_data[9]
      to   u_core.g_panel[0].u_panel.u_bank.g_macro[3].u_wrap.rdata[25]$_DFF_PN0_ (SCD)
                                2.0000    2.0000 ^ input external delay
       1   45.8707    0.3064    0.8039    3.1767 ^ hold14453/X (sg13g2_dlygate4sd3_1)
       3  226.8653    0.7207    0.6542    3.8309 ^ hold13498/X (sg13g2_buf_2)

    capture/slow_1p08V_125C/hold.rpt
      group clk, slack -0.0226 ns
      from link_data[0]
      to   u_core.u_link_rx.rise_data[0]$_DFF_PN0_

    func/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0114 ns
      from u_core.g_panel[0].u_panel.u_bank.g_macro[1].u_wrap.rdata[17]$_DFF_PN0_
      to   u_core.g_panel[0].u_panel.u_reader.fifo_word[17]$_DFF_PN0_

The SRAM read register of the shift miss is clocked 4.42 ns after the clock pad, through 37 tree
stages and behind its read gate, 0.8 ns after the mean of the clk port registers, and its scan
input comes from a pad through a sg13g2_buf_2 that drives 227 fF. The ECO passes had read +0.080 ns
on every hold path before the reroute of every signal net (DR-55).

Own checks
----------

``make own-checks`` after the sign-off run:

* clock slew on every tree pin: fails. 225.7 ps at ``clock_repeater_209/A`` at the typical corner
  in every mode, 12 of 9,358 pins over 150 ps (run gate2: 260.5 ps, 52 of 8,956). The same pin read
  139.2 ps by the global route estimate: the probe's estimate undershoots sign-off's extraction on
  these nets by up to 1.6 times, so it cannot judge the last 50 ps. Register pins: 123.3 ps.
* current density: worst Metal1 segment 46.9% of DCCURRENTDENSITY (limit 56%), against 33.6% in
  run gate2, with the 321 sg13g2_buf_16.
* spare distance: farthest cell 224.9 um from a spare group (limit 250 um).
* decap share: every 350 um tile holds decap, the least 28.80% of its row area.
* scan shift: all 16 chains shift their pattern intact; reset: no control output unknown after
  reset, on RTL and netlist; floorplan: all checks pass.

The antenna buffers (DR-54) were tried on gate4's ECO database read back in a session of their
own: both pins got their buffer with a legal placement, but the router's mend in that session did
not converge (1,954 violations after three iterations, from the read-back wires as in DR-55), so
it was stopped. In the ECO route the step runs in the router's own session.

Run gate5
=========

Run gate5 built e56779e from empty beside gate4 (``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, 10:15 to 14:46 with the own checks, 4 hours 31 minutes). At its global route the probe read no
tree pin over 150 ps (worst 122.6 ps, every mode), no overflow, and hold before the ECO passes down
to -0.561 ns (capture and shift at the slow corner, ``link_data[11]`` into ``rise_data[11]``). Its
ECO passes ended at capture setup +0.323 ns and hold +0.080 ns or more; its ECO stage then routed
every signal net again (DRT-1010), and the antenna rounds stopped with one net left. Its
tree has 507 repeaters in 198 chains (386 in the first pass, 121 in the second).

Sign-off:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  placement    3 of 3 items passed, 89 s
    PASS  crossings    15 of 15 items passed, 102 s
    FAIL  antenna      0 of 1 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  bench        17 of 17 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 353 s
    FAIL  electrical   29 of 37 items passed, 419 s
    FAIL  slack        66 of 69 items passed, 447 s
    PASS  corners      18 of 18 items passed, 464 s
    PASS  macros       7 of 7 items passed, 554 s
    PASS  grid         11 of 11 items passed, 610 s
    PASS  power        5 of 5 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 886 s
    FAIL  clocks       42 of 46 items passed, 886 s
    PASS  constrained  33 of 33 items passed, 887 s
    PASS  sdc          40 of 40 items passed, 887 s
    PASS  gatesim      24 of 24 items passed, 1025 s
    PASS  rtl          6 of 6 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  routing      5 of 5 items passed, 1472 s
    PASS  lvs          23 of 23 items passed, 1992 s
    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF FAIL dhub (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; open: goals; not applicable: frozen, rebuilt, levels, record

Against run gate4, gate5 reads no hold miss (+0.008 ns at worst, shift at the fast corner: the hold
goal misses by 12 ps), register clock slew 69.7 ps (123.3), one antenna net (two) and 98.0 mW
(95.2; clock network 16.6 mW). It is worse where the deeper tree and one net count: the shift port
skew of port A's forwarded-clock register is 1.968 ns at the slow corner (1.304) and 1.339 ns at
the typical one, and one net driven by ``_46144_`` reads 324.9 fF and 4.15 ns of slew, which
takes four SRAM read paths of panel A to -1.262 ns of setup in func, mbist and capture. The record
option wrote gate5's figures into ``runs/signoff.csv``, and ``tb/pending`` lists gate5's misses.

Worst paths from gate5's sign-off reports (``scripts/worst_paths.py``, clock-tree lines left out):

::

    func/slow_1p08V_125C/setup.rpt (capture and mbist read the same path)
      group clk, slack -1.2622 ns
      from u_core.g_panel[0].u_panel.u_bank.read_macro_d2[1]$_DFF_PN0_
      to   u_core.g_panel[0].u_panel.u_reader.fifo_word[59]$_DFF_PN0_
           1    3.3773    0.0589    0.6330    5.1472 ^ hold13225/X (sg13g2_dlygate4sd3_1)
           4   18.9658    0.1515    0.6942    5.8415 ^ hold13168/X (sg13g2_dlygate4sd3_1)
           1    5.1787    0.0680    0.6676    6.5090 ^ hold13226/X (sg13g2_dlygate4sd3_1)
           6  131.7899    0.6781    0.6902    7.4621 v place11315/X (sg13g2_buf_1)
           1  324.8998    4.1439    3.1734   11.1007 ^ _46144_/Y (sg13g2_a21oi_1)
           1   44.5099    1.2467    1.8988   12.9995 v _46151_/Y (sg13g2_a22oi_1)

    shift/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0077 ns
      from u_core.g_panel[2].u_panel.u_bank.g_macro[0].u_wrap.rdata[10]$_DFF_PN0_
      to   u_core.g_panel[2].u_panel.u_bank.g_macro[2].u_wrap.rdata[10]$_DFF_PN0_ (SCD)

    func/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0393 ns
      from u_core.g_panel[2].u_panel.u_reader.read_position[4]$_DFFE_PN0P_
      to   u_core.g_panel[2].u_panel.u_bank.g_macro[2].u_wrap.u_macro (A_ADDR[4])

The setup miss carries three hold delay cells (2.0 ns) ahead of a sg13g2_a21oi_1 that drives
324.9 fF after the reroute: 3.17 ns on that cell alone.

Own checks (``make own-checks``):

* clock slew on every tree pin: fails. 202.1 ps at ``clock_repeater_193/A`` at the typical corner
  in every mode, 5 of 9,808 pins over 150 ps (gate4: 225.7 ps, 12 pins). The probe had read
  122.6 ps at global route.
* floorplan: fails. A cell lies 282.2 um from the nearest spare group by the floorplan check
  (limit 250 um); the spare-distance check read 226.0 um at worst over its own cell set. Not traced
  yet; the second repeater pass put 121 more repeaters on the tree.
* current density: worst Metal1 segment 52.3% of DCCURRENTDENSITY (limit 56%).
* spare distance 226.0 um; decap share met, least tile 27.58%; scan shift and reset pass.

Next
====

* Build the antenna buffers (6e32e77) and see the antenna check pass.
* Keep the ECO's hold and slew repairs valid after the reroute (DR-55, DR-56): repair again in
  the reroute's session, or route only the changed nets.
* Take port A's forwarded-clock register, and the test clock taps, from a tree depth that matches
  the mean of the port registers (DR-57); the repeater chains added one to three stages on the
  long branches.
* The last tree pins over 150 ps are repeater inputs on Metal4 and Metal5 nets of 230 to 330 um
  whose routes run around the SRAM rows; the probe's estimate undershoots sign-off's extraction
  there, so judge further changes with an extraction of a routed database.
