=====================
Release 2.0, run gate8
=====================

Run gate8 is the layout of the short-frame framelock mend (design review DR-67) together with the
flow changes after run gate7: the port register nets held from every setup repair (DR-65), the
scan chain heads chosen by clock arrival on the built tree (DR-57), clock repeaters every 225 um,
and the ECO route's database written before its slew step's extraction (DR-66). It is
``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` from an empty build at 25e7fba (RTL 25e7fba,
flow 166a5ea), started at 10:11 on this machine with nothing else of the flow running.

What ran
========

========================== ========== ==================================================================
stage                      finished   note
========================== ========== ==================================================================
synthesis                  10:12:54   about 1 minute
floorplan, placement       10:19:24
clock tree and hold        10:22:33   scan heads: 9 of 16 chain heads moved (``scan_heads.rpt`` below)
global route               10:38:51   setup repair 175 s, 96 port register nets held, no chain on them
detailed route             11:18:42   0 violations
ECO passes                 11:29:12   func setup +0.095 ns after the last slow pass
ECO route                  12:42      full reroute (DRT-1010 on read-back wires, as before), 36
                                      minutes, then antenna rounds on 61 and 2 nets, 15 and 14
                                      minutes; database written with fill
ECO route slew step        stopped    FLW-0966, see below
final, GDS                 13:00      from the database the ECO route wrote before its slew step
sign-off                   13:35 ``signoff run signoff/dhub.toml --record --out build/signoff/full``
peak-load run              13:17 ``signoff run signoff/dhub_peak.toml --only power,ir``, beside it
own checks                 13:30 ``make own-checks``, after both
========================== ========== ==================================================================

The make run stopped when the ECO route's slew step could not find an SRAM instance by the name
that the timing report printed (FLW-0966): the report prints ``u_core.g_panel[0]...u_macro`` bare
and the database keeps the bus indices escaped. The step had extracted the routed chip and found,
besides the pads' own pins, three SRAM inputs over their slew limit at the slow corner::

    u_core.g_panel[0].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_ADDR[3]    0.60    0.70   -0.11 (VIOLATED)
    u_core.g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.u_macro/A_ADDR[0]    0.60    0.65   -0.05 (VIOLATED)
    u_core.g_panel[2].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_WEN        0.60    0.61   -0.02 (VIOLATED)

each driven by a sg13g2_buf_4 placement repair buffer, which the step would have upsized before
mending their pins. The step writes the routed database with its fill before that extraction
(the change against DR-66), so ``5_route.odb`` held the finished ECO route. A second ECO route
would have taken another 80 minutes, more than this session had left, so the ECO stage's stamp was
set by hand and ``make signoff`` run again from the final stage on that database. The lookup is
mended since (442249c: the escaped form is tried too, checked on this run's ``5_route.odb`` for the
three pins); no build has run it. The final stage, the GDS and every sign-off item below therefore
come from the flow of 166a5ea with the slew step not done.

Sign-off
========

``signoff run signoff/dhub.toml --record --out build/signoff/full`` (lines cut at 104
characters; each ``fail`` continues in the run's output)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  crossings    15 of 15 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  placement    3 of 3 items passed, 371 s
    PASS  parasitics   3 of 3 items passed, 456 s
    PASS  bench        17 of 17 items passed, 505 s
    FAIL  electrical   29 of 37 items passed, 529 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[3]
            fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro
            fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[3
            fail slew/capture/slow_1p08V_125C: 3 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_mac
            fail slew/capture/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro
            fail slew/mbist/slow_1p08V_125C: 3 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro
            fail slew/mbist/typ_1p20V_25C: 1 pins over; worst u_core.g_panel[0].u_panel.u_bank.g_macro[3
    PASS  grid         11 of 11 items passed, 529 s
    FAIL  slack        66 of 69 items passed, 541 s
            fail setup/func/slow_1p08V_125C: -0.16242 ns (at least 0), u_core.g_panel[2].u_panel.u_reade
            fail hold/shift/slow_1p08V_125C: -0.077037 ns (at least 0), link_data[13] to u_core.g_panel[
            fail setup/capture/slow_1p08V_125C: -0.16242 ns (at least 0), u_core.g_panel[2].u_panel.u_re
    PASS  constrained  33 of 33 items passed, 564 s
    PASS  corners      18 of 18 items passed, 564 s
    OPEN  clocks       43 of 44 items passed, 565 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4661 ns (at most 1.2), u_core.g_port[0].u_port_o
    PASS  exceptions   3 of 3 items passed, 570 s
    PASS  sdc          40 of 40 items passed, 570 s
    PASS  macros       7 of 7 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 598 s
    PASS  power        5 of 5 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  ir           2 of 2 items passed, 1721 s
    PASS  lvs          23 of 23 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 1778 s
    PASS  rtl          6 of 6 items passed, 1784 s
    PASS  mutants      2 of 2 items passed, 2002 s
    FAIL  routing      5 of 6 items passed, 2051 s
            fail pending/rules/Min_Area/*: nothing fails under the pending row dhub:routing:rules/Min_Ar
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        3 of 5 items passed, 0 s
            fail hold_slack_ns: -0.077037 (at least 0.02)
            fail setup_slack_ns: -0.16242 (at least 0.05) [open: -5.881 ns against at least +0.050 (run 
    PASS  faults       1 of 1 items passed, 5 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dhub (not signed off): 25 passed; failed: routing, slack, electrical, goals; open: cloc

Sign-off read tb/pending as it stood at 25e7fba (gate7's rows), so its ``[open: ...]`` notes
quote gate7's figures and the minimum-area row shows as a row with nothing under it. The list
now holds gate8's misses. Against run gate7:

=============================== ====================== ======================
figure                          gate7 (2ee3e79)        gate8 (25e7fba)
=============================== ====================== ======================
setup, func and mbist, slow     +0.090 ns              func -0.162 ns (4
                                                       endpoints, TNS -0.514 ns,
                                                       panel C's reader); mbist
                                                       +0.113 ns
setup, capture, slow            -5.881 ns (one SCD)    -0.162 ns (the same path)
worst hold                      +0.039 ns (func, fast) -0.077 ns (shift, slow,
                                                       one scan head); func fast
                                                       +0.035 ns
pins over slew or load          0                      3 SRAM inputs (slew)
shift port skew                 1.328 ns (a scan head) 1.466 ns (port A's
                                                       forwarded-clock register)
router check markers            19,301 (Min_Area)      0
antenna nets, kit DRC, LVS      0, 0, 23 of 23         0, 0, 23 of 23
power, whole workload run       99.0 mW                100.4 mW
IR drop, whole run, VDD         0.166%                 0.175% (2.10 mV)
synthesised cells               44,473                 45,767
=============================== ====================== ======================

The worst setup path (``gate8_worst_paths.rst``) runs through an sg13g2_o21ai_1 that drives 17
loads and 161 fF at 2.40 ns of slew, 1.95 ns of its delay: the ECO passes had read +0.095 ns
before the ECO route's full reroute laid that net out longer. It is under its slew limit, so the
slew step would not have upsized it either. The shift hold miss is at panel C's SRAM read-data
register rdata[27], a scan chain head that the head step moved to the front: its scan input
hangs behind the link_data[13] pad's hold cells on a net of 350 fF. The port skew miss is port
A's forwarded-clock register (falling edge), which is not a chain head; every rising-edge head
stands within the limit.

Peak load and own checks
========================

``signoff run signoff/dhub_peak.toml --only power,ir --out build/signoff/peak``, run beside the
main sign-off once the GDS was written::

    PASS  power        5 of 5 items passed, 402 s
    PASS  ir           2 of 2 items passed, 828 s
    figures: power_mw=130.94

=============================== ====================== ======================
figure                          whole workload run     peak-load window
=============================== ====================== ======================
power                           100.4 mW               130.9 mW
of it in the pads               72.2 mW                101.9 mW
clock network                   18.3 mW                18.0 mW
IR drop VDD, VSS (limit 1.6%)   0.175%, 0.130%         0.179%, 0.133%
=============================== ====================== ======================

``make own-checks`` after both: all passed. Scan shift (16 chains of 315 and 316 flops intact),
reset (RTL and netlist), current density on the peak run's currents (worst Metal1 segment 44.7% of
the 56% bound, TopMetal1 10.9%, every other layer and cut at most 8.0%), spare reach (224.9 um),
decap share (29.36% least tile), the floorplan check (its trace of every chain now passes), and the
clock slew on every tree pin at the typical corner: 126.5 ps at worst (``clock_repeater_445/A``), no
pin over 150 ps in any mode (gate7: 153.7 ps at 2 pins).

Bench
=====

The sign-off bench runs the twelve runs of ``design.json``, ``short_skew`` after ``clocks``:
17 of 17 items, 97 s of runs. Coverage 98.2% of lines and 97.3% of branches; mutants 29 of 30
(96.7%) and 19 of 20 control mutants (95%). The survivors are the two of run gate7: port A's clock
multiplexer select stuck at 0, and the reader's LINK_RESET flag never reset (unobservable while
CONTROL resets with PANEL_RESET set).

The test ``short_skew`` was run on three RTLs (a Verilator build of the bench with sign-off's
flags): on 66a2626 it fails with 16 errors, for example::

    short skew: V_ACTIVE 2, B 0.67 and C 1.34 line times after A: FRAMELOCK_STATUS 0x00070004, expected 0x00070000
    ...: panel C showed 6 of the 8 source lines whole, expected all
    ...: panel C showed 2 black lines, expected none
    short skew: V_ACTIVE 3, B 0.67 and C 2.36 line times after A: FRAMELOCK_STATUS 0x00070004 ...
    short skew: V_ACTIVE 2, C 0.67 and 1.57 line times ahead of B and A: FRAMELOCK_STATUS 0x00070001 ...
    short skew: V_ACTIVE 2, C 0.67 and 1.71 line times ahead of B and A: FRAMELOCK_STATUS 0x00070001 ...

On 0c0825b, the first mend, which also ended the round at a started panel's next line 0, the four
skew cases pass and the silent-source case with 3-line source frames fails: the vsync fired on
panel A's new frame header, A showed frame 3 while C showed frame 2, and A's last frame was black
(8 of 10 lines whole on A). FRAME_COUNT read 5 there; the count of 4 in 25e7fba's commit message
came from a version of the test whose drain ended before the last vsync. On 25e7fba every case
passes, and so do the twelve runs.


Scan chain heads
================

``scan_heads.rpt`` of this run (shift mode, slow corner, placement parasitics on the built tree)::

    port registers besides the heads: 70, mean arrival 4.826 ns (shift, slow)
    chain 0: head u_link_rx.fall_data[13] is not a rising-edge clk register, kept
    chain 1: head u_spi_slave.miso is not a rising-edge clk register, kept
    chain 2: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[16] at 5.710 ns;
        g_panel[0].u_panel.u_writer.next_base[6] at 4.720 ns to the front from 16
    chain 3: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[19] at 5.700 ns;
        g_panel[0].u_panel.u_reader.delay_black[0] at 4.950 ns to the front from 65
    chain 4: head g_panel[0].u_panel.u_bank.g_macro[2].u_wrap.rdata[27] at 5.700 ns;
        u_reg_file.irq_enable[0] at 4.910 ns to the front from 149
    chain 5: head g_panel[0].u_panel.u_reader.fifo_word[114] at 4.930 ns;
        g_panel[0].u_panel.u_reader.fifo_word[18] at 4.920 ns to the front from 4
    chain 6: head g_port[0].u_port_out.port_data[4] at 5.460 ns, kept
    chain 7: head g_port[0].u_port_out.port_clk is not a rising-edge clk register, kept
    chain 8: head g_panel[0].u_panel.u_reader.fifo_word[40] at 4.940 ns;
        g_panel[0].u_panel.u_loop.p_carry_q[16] at 4.820 ns to the front from 68
    chain 9: head g_panel[0].u_panel.u_reader.pix_data[9] at 5.170 ns;
        g_panel[0].u_panel.u_loop.p_sum_q[20] at 4.820 ns to the front from 51
    chain 10: head g_panel[0].u_panel.u_bank.g_macro[3].u_wrap.rdata[31] at 6.120 ns;
        g_panel[0].u_panel.u_loop.p_sum_q[25] at 4.800 ns to the front from 21
    chain 11: head g_port[2].u_port_out.port_clk is not a rising-edge clk register, kept
    chain 12: head g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.rdata[17] at 4.470 ns;
        g_panel[2].u_panel.u_reader.fifo_word[29] at 4.810 ns to the front from 277
    chain 13: head g_panel[1].u_panel.u_bank.g_macro[2].u_wrap.rdata[29] at 4.470 ns;
        g_panel[2].u_panel.u_bank.g_macro[3].u_wrap.rdata[27] at 4.890 ns to the front from 306
    chain 14: head g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[15] at 4.850 ns, kept
    chain 15: head g_port[1].u_port_out.port_clk is not a rising-edge clk register, kept

Not run or not judged
=====================

* The ECO route's slew step on the final wires (stopped, above); the mend of 442249c was not built.
* The release run (``--release``), the hand-off views and the kit's extra rule decks, since
  sign-off fails.
* No build has run the flow after 442249c; the next build judges the slew step's upsizing.
