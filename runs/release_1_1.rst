Release 1.1
===========

Release 1.1 is the database of run eco1 (``eco1.rst``): release 1.0's final database (run close3)
with the refused-settings change on spare cells and only the changed nets routed, built by ``make
eco1`` and judged by ``make eco1-signoff SIGNOFF_ARGS=--record`` at commit 81f8b9e (RTL efd5c5b
with ``eco/rtl.patch``). Its sign-off gave SIGNOFF PASS with an empty pending list, the wiring
comparison with release 1.0 passed, and every own check passed on the 1.1 database.

Release run
-----------

``signoff run signoff/dhub_eco1.toml --release --out build/signoff/eco1_release`` on that build,
at commit b304934, whose design, constraint, patch and flow files equal 81f8b9e's (b304934 adds run
eco1's ``runs/signoff.csv`` rows and records). It took 26 minutes while the kit's extra decks
shared the machine. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 251 s
    PASS  grid         11 of 11 items passed, 290 s
    PASS  crossings    15 of 15 items passed, 291 s
    PASS  macros       7 of 7 items passed, 292 s
    PASS  frozen       8 of 8 items passed, 299 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  parasitics   3 of 3 items passed, 403 s
    PASS  electrical   37 of 37 items passed, 408 s
    PASS  slack        69 of 69 items passed, 413 s
    PASS  corners      18 of 18 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  constrained  33 of 33 items passed, 527 s
    PASS  clocks       44 of 44 items passed, 528 s
    PASS  sdc          40 of 40 items passed, 532 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  power        5 of 5 items passed, 539 s
    PASS  rtl          6 of 6 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  routing      5 of 5 items passed, 1334 s
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  lvs          23 of 23 items passed, 1567 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dhub_eco1: 31 passed; not applicable: rebuilt, levels, faults

What the release bars held:

- nothing open: the pending list is empty and no check failed; ``rebuilt``, ``levels`` and
  ``faults`` had nothing to judge;
- the lock: the configuration includes the locked limits, and the project's copy equals the lock;
- frozen: base layers, placement, pins, pin order, outline, clock tree and the TopMetal1 and
  TopMetal2 layers equal release 1.0's final database;
- the goals: no cell added, removed, resized or moved, die area 7,128,900 um2 (at most 7,128,900)
  and the workload's link throughput of 99.26 Mpixel/s (at least 98);
- the record: the main figures within 2% of run eco1's rows in ``runs/signoff.csv``;
- left out here, as in every run of this design: the kit's extra DRC rule decks, which ran on
  their own and passed on this GDS (``extra_decks.rst``).

Hand-off views
--------------

``make eco1-handoff`` on the same build wrote the 14 views into ``build/handoff_eco1/`` in 76 s,
in the same form as release 1.0's (``doc/integration.rst``, section Hand-off views). Its merged GDS
is byte for byte the ``6_final.gds`` that sign-off's DRC and LVS read. As for release 1.0, the
Liberty sessions print their own worst slacks under the model's constraints (-0.237 ns setup and
-0.868 ns hold at the slow corner), which have no drivers and no source latency; they are not the
chip's timing and were not analysed path by path.

On a build that held release 1.0, ``make eco1`` took 13 minutes and ``make eco1-signoff`` 29
minutes at 8 threads.

Rebuild from an empty build
---------------------------

``make release-1.1 NUM_CORES=8`` checks release 1.1's commit out under ``build/release-1.1``, where
no ``../shared`` lies beside it, and runs ``make eco1 eco1-signoff eco1-handoff`` there, which
builds release 1.0 first. The first attempt at d4ee26b stopped at once: the arrival stage's key
hashed release 1.0's final database before anything had built it (``sha256sum: ... 6_final.odb: No
such file or directory``). Commit d2dcc66 adds only that ordering (the key waits for release 1.0's
GDS stage), and it is release 1.1's commit from then on. The second attempt ran from 01:28 to 05:20
on this machine, 3 hours 52 minutes at 8 threads, with release 2.0's build sharing the machine for
most of it, and ended with exit status 0.

Sign-off of the rebuilt release 1.1 (``build/release-1.1/build/signoff/eco1``):

::

    SIGNOFF PASS dhub_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check reads ``there is no ../shared/lock, so nothing was compared``, as intended for a
checkout under the build folder. Every figure of release 1.1's table in the README at d4ee26b is
met again with the same value:

============================== ============================ ============================
figure                         run eco1 (81f8b9e)           rebuild (d2dcc66)
============================== ============================ ============================
setup, func and mbist          +0.083 ns                    +0.083 ns (0.083221)
setup, capture                 +0.056 ns                    +0.056 ns (0.055873)
hold                           +0.020 ns                    +0.020 ns (0.020452)
cells added, removed, resized  0, 0, 0, 0                   0, 0, 0, 0
and moved
frozen                         8 of 8                       8 of 8
nets rerouted (sign-off)       79                           79
wiring comparison              78 nets differ, 43 rerouted  78 nets differ, 43 rerouted
clock slew, port skew          97.2 ps, 0.934 ns            97.21 ps, 0.934 ns
coverage                       98.0%, 97.4%                 98.0%, 97.4%
mutants                        29 of 30, 18 of 20           29 of 30, 18 of 20
power, IR drop                 113.7 mW, 0.29%              113.74 mW, 0.286%
DRC, LVS, antenna              0, 23 of 23, 0               0, 23 of 23, 0
spare check                    49 of 49 groups, 222.4 um    49 of 49 groups, 222.4 um
record                         within 2% of run eco1        power 113.74, recorded 113.74
own checks                     all pass                     all pass
hand-off                       14 views, GDS byte-equal     14 views, GDS byte-equal
============================== ============================ ============================

The rebuilt DEF files of release 1.0 and release 1.1 equal those of the earlier builds, comments
and dates aside, and the merged GDS files have the same size and differ only in the 2,208 bytes of
their structures' time stamps. No figure differs, so no cause had to be found.
