ECO by corner and the first sign-off run of the committed flow
==============================================================

What ran
--------

``make signoff FLOW_VARIANT=base`` on this machine, ``NUM_CORES=8``, at flow
commit 2f196c0 (RTL 3b2b079). The content stamps left synthesis, floorplan
and placement of the rebuild (flow fb2ce41) in place, since their inputs had
not changed; the clock balancing had, so the run redid the clock tree, the
hold sessions, global route, detailed route, the ECO stage, the final stage
and the GDS, and then ran ``signoff run signoff/dhub.toml`` with every check
and ``make own-checks``. A first pass of this run started at flow 0dcbcc6 and
was stopped after its detailed route, when the ECO stage below replaced the
one it would have run; the second pass started from that routed database.

The failed ECO that led to the change
-------------------------------------

The ECO stage of 0dcbcc6 repaired hold one mode and one corner a session. On
the rebuild's routed database (variant ecobase) it left, in sign-off's
timing groups::

    fail setup/func/slow_1p08V_125C: -0.24402 ns (at least 0), u_core.u_mbist.expect_one[2]$_DFF_PN0_/Q to u_core.u_mbist.fail[11]$_DFFE_PN0P_/D; 1 of 10027 endpoints miss, by 0.244 ns in all

with a 0.08 ns hold margin, and -0.058 ns setup with hold -0.042 ns at the
fast corner (u_mbist.running to SRAM A_ADDR) with a 0.04 ns margin. Before
the ECO the same path read -0.123 ns. Two causes were read from the logs:

- A hold pass with the fast corner alone sees setup only at the fast corner
  (+2.9 ns) and put delay on the MBIST compare path, whose setup at the slow
  corner was already negative.
- No pass repaired setup: the slew and load pass only buffered, and the hold
  passes' "before" figures (+0.341 ns setup) read the nets that the first
  pass changed at their placement estimate, not extracted.

The stage of 2f196c0 extracts once with the kit's rules and reads the result
at each corner with the capacitance unit scaled 1.12 (slow) and 0.88 (fast),
as sign-off does; repairs setup with a 0.10 ns margin in the slew and load
pass; and repairs hold with the slow and the fast corner in one session and
a 0.10 ns setup margin, the panel clocks at the fast corner alone (their
dividers carry the slow latency at the fast corner when both are loaded).
On the rebuild's routed database its first pass read, before repair::

    ECO design func corners slow, before
    worst slack max -0.123
    worst slack min -0.025

which is sign-off's figure for that database.

Stages of the run (the tool's lines)
------------------------------------

Global route, ``logs/.../5_1_grt.log``::

    Total          2939498        339922           11.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3298406 um

Detailed route, ``5_2_route.log`` (78 minutes)::

    Took 1472 seconds: detailed_route ...
    [INFO ANT-0002] Found 0 net violations.

ECO passes, ``make`` output::

    ECO design func corners slow, before
    worst slack max 0.258
    worst slack min 0.007
    [INFO RSZ-0038] Inserted 139 buffers in 91 nets.
    [INFO FLW-0963] 63 SRAM input drivers upsized.
    ECO design func corners slow, after
    worst slack max 0.151
    ECO hold func corners slow fast, before
    worst slack min -0.146
    [INFO RSZ-0032] Inserted 171 hold buffers.
    ECO hold func corners slow fast, after
    worst slack min 0.080
    ECO hold func corners fast, before
    worst slack min 0.048
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO hold mbist corners slow fast, before
    worst slack min 0.065
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO hold shift corners slow fast, before
    worst slack min -0.185
    [INFO RSZ-0032] Inserted 28 hold buffers.
    ECO hold shift corners slow fast, after
    worst slack min 0.080
    ECO hold capture corners slow fast, before
    worst slack max 0.010
    worst slack min 0.078

The sessions with both corners print a setup slack of -1.222 ns: with both
corners loaded the panel clocks' dividers carry the slow latency at the fast
corner, the effect that keeps their hold in a fast-only pass. Sign-off, one
corner a session, finds no such miss.

ECO route, ``5_5_eco_route.log`` (84 minutes: the router lays out every net
again, and each antenna round routes the chip again)::

    Took 2825 seconds: detailed_route ...
    [INFO ANT-0002] Found 7 net violations.
    Took 1394 seconds: detailed_route ...
    [INFO ANT-0002] Found 1 net violations.
    Took 806 seconds: detailed_route ...
    [INFO ANT-0002] Found 0 net violations.

The final stage and the GDS (seal ring, fill, pad ring) followed; the GDS is
``6_final.gds``.

Sign-off
--------

First whole run, ``build/signoff/full`` (its pending file still held the rows
of the earlier runs)::

    OPEN  electrical   25 of 37 items passed, 481 s
            fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_pad_n_pa_data_0/pad 1.029e+04 fF (at most 1e+04), ...
    FAIL  slack        69 of 70 items passed, 493 s
            fail pending/*: nothing fails under the pending row dhub:slack: remove the row
    FAIL  clocks       44 of 45 items passed, 537 s
            fail pending/*: nothing fails under the pending row dhub:clocks: remove the row
    FAIL  drc          3 of 4 items passed, 1428 s
            fail pending/*: nothing fails under the pending row dhub:drc: remove the row
    PASS  routing      5 of 5 items passed, 1547 s
    PASS  lvs          24 of 24 items passed, 1674 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dhub (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical, record; not applicable: frozen, rebuilt, levels, faults

So setup, hold, recovery and removal in every mode at every corner, every
clock item, the kit's decks with density, routing, antenna and LVS passed;
the rows for them were removed. Figures of the run:

======================================= ==================================
setup slack, worst (capture, slow)      +0.112 ns (func and mbist +0.238)
hold slack, worst (func, fast)          +0.036 ns (shift +0.036, mbist +0.064)
link capture port skew                  0.775 ns (clocks item passes)
clock-pin slew at typical               74 ps
IR drop                                 0.36% (4.33 mV) at the core supply's 52.3 mW
power at the workload                   133.2 mW (pads 80.8 mW; core supply 52.3 mW)
placed standard cells                   47,465; 736,931 um2; 44.6% of the core
signal wire                             2,478,692 um, 324,940 vias, 0 router violations
DRC (kit decks with density)            0
======================================= ==================================

The worst paths are in ``base_eco_worst_paths.rst``.

Second whole run
----------------

``make signoff FLOW_VARIANT=base SIGNOFF_ARGS=--record`` on the same
database (every stage stamp current), with the rows of slack, clocks, drc,
record and decap-share removed from ``signoff/pending`` and the electrical
and current-density rows given this run's figures::

    OPEN  electrical   25 of 37 items passed, 540 s
    PASS  slack        69 of 69 items passed, 557 s
    PASS  clocks       44 of 44 items passed, 600 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  routing      5 of 5 items passed, 1693 s
    PASS  lvs          24 of 24 items passed, 1728 s
    SIGNOFF OPEN dhub (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The twelve electrical items that miss are the capacitance items of the four
modes at the three corners, each for the same 18 panel A pad pins (10.29 pF,
at most 10 pF). The run wrote ``runs/signoff.csv`` (``--record``). Its
``make own-checks`` ended::

    current-density: 1 failures
    spare-distance: every cell within reach of a spare group
    decap-share: share and spread met
    check-floorplan: all checks passed
    own-checks: FAIL: own-current-density

so ``make signoff`` exits with an error on the Metal1 rail segment below.

Own checks (``make own-checks`` on ``6_final.odb``)
---------------------------------------------------

The floorplan check (utilisation, keep-out, macros, pad sides and supply
pads per edge, scan chains) joined ``make own-checks`` after the first run;
its own measure of spare distance reads 233.1 um, the spare-distance script
224.9 um, both under 250 um.


In the first pass ``make own-checks`` looked for sign-off's current files in
``build/signoff/dhub/ir``, sign-off's default folder, while ``make signoff``
writes to ``build/signoff/full``; the check failed as it should on a missing
file (``FAIL: no current file for VDD``), and ``flow/own_checks.mk`` now
reads ``build/signoff/full/ir``. Read on that folder::

    Metal1                         139.0%  VSS Metal1-Metal1 at 502.255 1482.117
    TopMetal1                       18.8%  VDD TopMetal1-TopMetal1 at 289.000 2351.000
    current-density: 1 failures
    46975 cells, farthest 224.9 um from a spare group (wire15408), limit 250 um
    Decap 1775321 um2 on 736931 um2 of standard cells: 240.91%
    Least decap in a tile: 21.84% of its row area
    decap-share: share and spread met

The scan shift through all 16 chains and the reset checks pass. The Metal1
miss sits under two sg13g2_buf_16 clock buffers placed one above the other
at x = 502.56 um (clkbuf_7_85_0_core_clk_regs at y = 1481.76 um and
clkbuf_7_84_0_core_clk_regs at 1485.54 um), between VSS via stacks at x = 493
and 533 um, 40 um apart as the TopMetal1 straps are.
Run base (straps every 60 um) had its worst Metal1 segment elsewhere, at 120%;
with straps every 40 um the worst segment is this one, under a pair of large
clock buffers, which points to that pair's current rather than the rail
length. It stays open in ``signoff/pending``. Keeping the large clock buffers
apart, or a Metal2 rail over the Metal1 rail, would act on it; neither was
tried, and each needs the chip rebuilt from the floorplan.
