Release 1.0
===========

Release 1.0 is the database of run close3 (``closure_close3.rst``): ``make route`` from an empty
build at f171773, then ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` at d1c5ef6, RTL efd5c5b.
Its sign-off gave SIGNOFF PASS with an empty pending list, and every own check passed.

Release run
-----------

``signoff run signoff/dhub.toml --release --out build/signoff/release`` on that build, at commit
c8c749e, whose design, constraint and flow files equal d1c5ef6's (c8c749e adds run close3's records
and ``runs/signoff.csv`` from its ``--record``). It took 24 minutes. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  crossings    15 of 15 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  placement    3 of 3 items passed, 291 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  grid         11 of 11 items passed, 385 s
    PASS  gatesim      22 of 22 items passed, 418 s
    PASS  electrical   37 of 37 items passed, 442 s
    PASS  slack        69 of 69 items passed, 448 s
    PASS  corners      18 of 18 items passed, 455 s
    PASS  constrained  33 of 33 items passed, 463 s
    PASS  clocks       44 of 44 items passed, 463 s
    PASS  macros       7 of 7 items passed, 465 s
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  sdc          40 of 40 items passed, 466 s
    PASS  power        5 of 5 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  rtl          6 of 6 items passed, 553 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  routing      5 of 5 items passed, 1364 s
    PASS  lvs          23 of 23 items passed, 1431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dhub: 30 passed; not applicable: frozen, rebuilt, levels, faults

What the release bars held:

- nothing open: the pending list is empty and no check failed; ``frozen``,
  ``rebuilt``, ``levels`` and ``faults`` had nothing to judge (the configuration freezes nothing,
  lists no committed view to rebuild, has no hardened block and plants no fault of its own);
- the lock: the project's copy of the locked limits equals the lock;
- the record: the main figures within 2% of ``runs/signoff.csv`` (run close3's own record, 17 of
  17 items);
- left out, as in every run of this design: the kit's extra DRC rule decks (``decks.extra_rules =
  false`` in the configuration, which the drc check notes). The standard decks with density pass;
- the goals: die area 7,128,900 um2 (at most 7,128,900) and the workload's link throughput of
  99.26 Mpixel/s (at least 98).

Hand-off views
--------------

``make handoff`` on the same build wrote the 14 views into ``build/handoff/`` in 89 s: the merged
GDS (byte for byte the ``6_final.gds`` that sign-off's DRC and LVS read), the LEF abstract, the
netlist plain and with supply pins, the SPEF at the slow, typical and fast corners, the Liberty
model in func mode at each corner, and the SDC of each of the four modes. None is committed;
``doc/integration.rst`` (section Hand-off views) says what each holds and leaves out.

To rebuild release 1.0 from a fresh checkout: ``make signoff``, then ``make handoff``. At 8 threads
on this machine that took 3 hours 46 minutes and 89 s (run close3).
