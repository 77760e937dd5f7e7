=====================
Release 2.0, run gate9
=====================

Run gate9 is the layout of the framelock's per-panel round timer (design review DR-68) with the
flow changes after run gate8: forwarded-clock registers tapped by clock arrival (DR-57), chain
heads picked near their scan input pad, shift hold with a larger margin and repaired once more
after the link pass, the slew step's instance lookup (DR-69) and setup judged on the final wires
(DR-70). Synthesis to placement ran as ``make place NUM_CORES=10`` at 6517ab5 (RTL 6517ab5), the
clock tree to the detailed route as ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` at
782654a, and after a stop in the ECO route (below) the ECO stage, the final stage, the GDS and
sign-off as the same command at cf7ae6b, with the bench and documents of b4e6b3c. The stages
before the ECO stage have the same inputs at every one of these commits, so their content stamps
held and ``make`` rebuilds them unchanged.

What ran
========

========================== ========== ==================================================================
stage                      finished   note
========================== ========== ==================================================================
synthesis                  15:07      46,104 cells (gate8: 45,767), the per-panel round timers
floorplan, placement       15:10
clock tree and hold        15:21      7 chain heads moved, 3 forwarded-clock registers retapped
global route               15:30      0 overflow
detailed route             15:56      0 violations
ECO passes, first          16:09      as below
ECO route, first           stopped    DPL-0036 in the reroute's antenna repair (below)
ECO passes                 16:31      at cf7ae6b
ECO route                  17:31      full reroute (DRT-1010 on read-back wires), 0 violations,
                                      antenna rounds on 3 nets; the final-wires step changed nothing
final, GDS                 17:37
sign-off                   18:14      ``signoff run signoff/dhub.toml --record --out build/signoff/full``
========================== ========== ==================================================================

The first ECO route stopped in the full reroute's ``repair_antennas``::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  hold16076
    [ERROR DPL-0036] Detailed placement failed.

hold16076 is one of the scan input hold cells by the west link_data pads, and the rows around it
held nothing but decap, which detailed placement takes for fixed (``CLASS CORE SPACER``). Taking
the fill cells out alone did not help (1f66a11, seen on a copy of the ECO database). Since
f6877e6 the reroute takes decap and fill out of the rows before its antenna repair and runs
``decap.tcl`` again before the detailed route; on the same copy the repair then placed its diodes
and 205.5% of the standard-cell area went back as decap. cf7ae6b adds ``decap.tcl`` and
``fastroute.tcl`` to the ECO stage's stamp, which the ECO route sources.

Sign-off
========

``signoff run signoff/dhub.toml --record --out build/signoff/full`` (lines cut at 104
characters)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  crossings    15 of 15 items passed, 80 s
    PASS  grid         11 of 11 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 327 s
    FAIL  electrical   37 of 38 items passed, 337 s
            fail pending/slew/*/*: nothing fails under the pending row dhub:electrical:slew/*/*: remo
    FAIL  slack        67 of 70 items passed, 345 s
            fail pending/hold/shift/*: nothing fails under the pending row dhub:slack:hold/shift/*: r
            fail setup/func/slow_1p08V_125C: -0.55871 ns (at least 0), u_core.g_panel[0].u_panel.u_wr
            fail setup/capture/slow_1p08V_125C: -0.55871 ns (at least 0), u_core.g_panel[0].u_panel.u
    PASS  corners      18 of 18 items passed, 348 s
    PASS  macros       7 of 7 items passed, 384 s
    PASS  constrained  33 of 33 items passed, 450 s
    FAIL  clocks       44 of 45 items passed, 451 s
            fail pending/port_skew/shift/*/clk: nothing fails under the pending row dhub:clocks:port
    PASS  sdc          40 of 40 items passed, 451 s
    PASS  exceptions   3 of 3 items passed, 451 s
    PASS  bench        17 of 17 items passed, 576 s
    PASS  power        5 of 5 items passed, 885 s
    PASS  coverage     3 of 3 items passed, 1054 s
    PASS  lvs          23 of 23 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 1617 s
    PASS  rtl          6 of 6 items passed, 1631 s
    PASS  gatesim      24 of 24 items passed, 1720 s
    PASS  routing      5 of 5 items passed, 1734 s
    PASS  mutants      2 of 2 items passed, 1964 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail pending/hold_slack_ns: nothing fails under the pending row dhub:goals:hold_slack_ns:
            fail setup_slack_ns: -0.55871 (at least 0.05) [open: -0.162 ns against at least +0.050 (r
    PASS  faults       1 of 1 items passed, 4 s
    SIGNOFF FAIL dhub (not signed off): 26 passed; failed: slack, clocks, electrical, goals; not applica

Sign-off read ``tb/pending`` with gate8's rows. Four of them now cover nothing that fails (the SRAM
input slews, shift hold, the shift port skew and the hold goal), and the list keeps only the
setup rows. The one real miss is func and capture setup. Against run gate8:

=============================== ====================== ======================
figure                          gate8 (25e7fba)        gate9 (6517ab5)
=============================== ====================== ======================
setup, func, slow               -0.162 ns (4           -0.559 ns (20 endpoints,
                                endpoints, TNS         TNS -4.879 ns, panel A's
                                -0.514 ns)             reader)
setup, mbist, slow              +0.113 ns              +0.174 ns
setup, shift, slow              met                    +0.043 ns
worst hold                      -0.077 ns (shift,      +0.062 ns (func, fast);
                                slow)                  shift slow +0.110 ns
pins over slew or load          3 SRAM inputs          0
shift port skew                 1.466 ns (port A's     0.792 ns (spi_miso's
                                forwarded clock)       register), 0 of 98 over
register clock slew, typical    64.4 ps                67.3 ps
router check markers            0                      0
antenna nets, kit DRC, LVS      0, 0, 23 of 23         0, 0, 23 of 23
power, whole workload run       100.4 mW               99.4 mW (pads 72.2, clock
                                                       16.9)
IR drop, whole run, VDD         0.175%                 0.167% (2.01 mV)
mutants, all and control        96.7%, 95%             93.3%, 90%
synthesised cells               45,767                 46,104
=============================== ====================== ======================

The worst setup path (``gate9_worst_paths.rst``) runs from panel A's writer ``words_left[0]``
through the reader's fetch arithmetic to ``read_position[9]``. It carries four hold delay cells
(hold15539 of the clock tree stage and hold17335, hold17430 and hold17431 of the ECO passes, 2.73
ns together), which the same cone needs for hold at the SRAM address and read-enable pins of
panel A's macros 1 and 2, and after the full reroute three cells of drive 1 at 0.41 to 0.51 ns of
slew: an sg13g2_inv_1 on 66 fF and two sg13g2_nand2_1 on 43 and 46 fF. The final-wires step looked
at outputs over 0.6 ns only (25 endpoints within its margin, nothing changed). On a copy of this
run's final database with the sign-off's slow-corner parasitics, upsizing the outputs over 0.3 ns
on those paths (without the router) took the worst slack to -0.271 ns; 9c9126d makes that the
step's bound, in two rounds, and is built as the next run. The hold cells stay: in one session
with both corners loaded the timer read -2.247 ns of setup and -4.848 ns of hold on paths that
sign-off meets, so the step cannot judge their hold there.

Forwarded-clock registers and chain heads
=========================================

``scan_heads.rpt`` of this run (shift mode, slow corner, placement parasitics on the built tree,
names shortened)::

    port registers besides the heads: 67, mean arrival 4.637 ns (shift, slow)
    chain 0: head u_link_rx.fall_data[11] is not a rising-edge clk register, kept
    chain 1: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[13] at 6.000 ns; u_cdc_fifo.memory[18] at 4.640 ns moved to the front from position 199
    chain 2: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[16] at 6.420 ns; g_panel[2].u_panel.u_reader.read_position[14] at 4.570 ns moved to the front from position 312
    chain 3: head u_spi_slave.miso is not a rising-edge clk register, kept
    chain 4: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[31] at 6.430 ns; g_panel[2].u_panel.u_reader.read_position[18] at 4.560 ns moved to the front from position 313
    chain 5: head g_port[0].u_port_out.port_data[4] at 4.940 ns, kept
    chain 6: head g_port[0].u_port_out.port_data[1] at 4.950 ns, kept
    chain 7: head g_port[0].u_port_out.port_data[7] at 4.950 ns, kept
    chain 8: head g_port[0].u_port_out.port_clk is not a rising-edge clk register, kept
    chain 9: head g_port[0].u_port_out.port_data[10] at 4.940 ns, kept
    chain 10: head g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.rdata[2] at 4.750 ns; u_spi_slave.write_data[24] at 4.590 ns moved to the front from position 105
    chain 11: head g_port[2].u_port_out.port_clk is not a rising-edge clk register, kept
    chain 12: head g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.rdata[18] at 4.940 ns; g_panel[1].u_panel.u_writer.last_line[6] at 4.640 ns moved to the front from position 24
    chain 13: head g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.rdata[31] at 4.940 ns; g_panel[1].u_panel.u_reader.read_position[4] at 4.540 ns moved to the front from position 101
    chain 14: head g_port[1].u_port_out.port_clk is not a rising-edge clk register, kept
    chain 15: head g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[31] at 4.770 ns; g_panel[1].u_panel.u_reader.fifo_word[3] at 4.550 ns moved to the front from position 40
    g_port[0].u_port_out.port_clk at 5.420 ns from clknet_leaf_20_core_clk; at 5.030 ns from clock_repeated_383
    g_port[1].u_port_out.port_clk at 5.160 ns from clock_repeated_103; at 4.670 ns from clknet_4_6_0_core_clk_regs
    g_port[2].u_port_out.port_clk at 6.370 ns from clock_repeated_100; at 4.590 ns from clknet_leaf_34_core_clk

Sign-off's shift port skew then read 0.792 ns at worst, at spi_miso's falling-edge register, with
every forwarded-clock register and chain head within 1.2 ns of the mean.

Peak load and own checks
========================

``signoff run signoff/dhub_peak.toml --only power,ir --out build/signoff/peak`` after the main
sign-off: power and IR pass, 129.9 mW at the peak-load window (101.9 mW in the pads), IR drop
0.172% on VDD and 0.147% on VSS (limit 1.6%).

``make own-checks`` after both: every check passes but the clock slew on every tree pin. Scan
shift (16 chains of 317 and 318 flops intact), reset (RTL and netlist), current density on the
peak run's currents (worst Metal1 segment 59.9% of the 56% bound, TopMetal1 10.4%, every other
layer and cut at most 7.8%), spare reach (221.9 um), decap share (205.3%, least tile 25.4%) and
the floorplan check pass. The clock slew check fails at one pin in every mode::

    mode     corner           tree (ps) registers  worst pin (pins read, over 150 ps)
    func     slow_1p08V_125C      204.8     106.1  clock_repeater_422/A (10177, 8)
    func     typ_1p20V_25C        168.7      67.3  clock_repeater_422/A (10177, 1)
    FAIL: func typ_1p20V_25C: 168.7 ps at clock_repeater_422/A, over the limit of 150 ps at 1 pins

clock_repeater_422 is the second repeater of panel C's pixel clock chain from its divider to the
test clock multiplexer, 212 um below the first (clock_repeater_421). gate8 read 126.5 ps at
worst. The net is under the 225 um spacing of the repeater step, so its wire on the rerouted chip
must run longer or lower than that distance; the run did not look further. It stands in
``tb/pending``.

Bench
=====

The twelve runs of ``design.json`` pass on RTL and on both netlists (77 s of runs); coverage is
98.2% of lines and 97.2% of branches. The new run item ``opener_reset`` (after ``reset_min``)
fails on ad00b9d's RTL, in a Verilator build of the bench with sign-off's flags::

    opener reset: V_ACTIVE 2 on panels A and B, source C silent: FRAME_COUNT reads 2, expected 8 (one vsync per source frame)
    opener reset: V_ACTIVE 2 on panels A and B, source C silent: panel B showed 4 of the 16 source lines whole, expected all
    opener reset: V_ACTIVE 8 on panel A and 2 on panel B, source C silent: FRAME_COUNT reads 2, expected 8 (one vsync per source frame)
    BENCH FAIL (7 errors)

and passes on 6517ab5::

    opener reset: V_ACTIVE 2 on panels A and B, source C silent: FRAMELOCK_STATUS 0x00070004, whole lines B 16 of 16, black A 0 B 0 C 16
    opener reset: V_ACTIVE 8 on panel A and 2 on panel B, source C silent: FRAMELOCK_STATUS 0x00070004, whole lines B 16 of 16, black A 17 B 0 C 16

The new ``short_skew`` case at V_ACTIVE 2 and V_BLANK 2 (the least sum that the register table
allows, C 2.19 line periods late) passes on both RTLs. Mutants: 28 of 30 (93.3%) and 18 of 20
control mutants (90%). Besides the two survivors of earlier runs (port A's clock multiplexer
select stuck at 0, the reader's LINK_RESET flag never reset), two new ones survive:

* panel A's ``panel_step`` stuck at 0 in its pixel tick, so panel A's round timer never counts.
  Every bench case that needs the timer has another started short-frame panel whose timer ends
  the round as well. 6a9e159, after this run, adds three ``short_frames`` cases in which one
  panel's source sends, the next panel is live and silent and the third is held in PANEL_RESET;
  with panel A's pixel tick held at 0 in a copy of the RTL the panel A case fails (FRAME_COUNT
  reads 0, expected 5), and on the RTL all three pass. Sign-off has not run them yet.
* ``started[1]`` stuck at 0 in the restart condition of panel B's timer, so the timer also
  restarts at a second frame start of B within a round. With source frames longer than the
  round, as the register table's bound makes them, a second frame start within a round comes
  only from a source that restarts its frame, which no bench case drives, and would only move
  the vsync.

Not run or not judged
=====================

* The release run (``--release``), the hand-off views and the kit's extra rule decks, since
  sign-off fails.
