Runs
====

Every run uses the flow in ``flow/`` through ``make`` on this machine
(``NUM_CORES=8``; runs gate8 to gate11 ``NUM_CORES=10``). Timing is at the slow corner (1.08 V, 125 C) with
placement parasitics and ideal clocks unless a record says otherwise.
Figures left empty were not reached by that run.

========================= ======= ======= ============ ======== ======== ============= ======== ========= ==================
run                       flow    RTL     stage        WNS (ns) TNS (ns) hold (ns)     overflow DRC       area
========================= ======= ======= ============ ======== ======== ============= ======== ========= ==================
synthesis                 8ceb350 e9c6238 synthesis                                                       44,946 cells,
                                                                                                          2,947,236 um2
base, first placement     0964d7c 8ab9c54 resized      -2.835   -30.6    -0.173                           40.3% of the core
                                          (global)     (func)   (func)   (func, fast)
base, full-core Metal5    a55df1f 3b2b079 placed       +0.053   0        +0.093                           617,622 um2 cells,
                                                                                                          41.5% of the core
base, full-core Metal5    e48c745 3b2b079 clock tree   +0.203   0        -1.114                           712,054 um2 cells,
                                                                         (-0.660 fast)                    44.0% of the core
base, full-core Metal5    1e26d2e 3b2b079 global route -0.029   -0.029   -0.939        0                  730,971 um2 cells,
                                                                         (-0.509 fast)                    44.5% of the core
base, sign-off database   10ca470 3b2b079 GDS          -0.070   -0.078   -0.677        0        0 router, 735,300 um2 cells,
                                                                         (-0.351 fast)          7 deck    44.6% of the core
func, functional repair   cf12e28 3b2b079 GDS          +0.251   0        -0.007        0        0 router  734,547 um2 cells,
                                                                         (-0.032 fast)                    44.6% of the core
base, hold by corner      fb2ce41 3b2b079 detailed                                     0        0 router, 47,039 cells
                                          route (no                                             0 antenna
                                          ECO, GDS)
base, ECO by corner       2f196c0 3b2b079 GDS and      +0.112   0        +0.036        0        0 router, 47,465 cells,
                                          sign-off     capture           (func, fast)           0 deck    736,931 um2,
                                                                                                          44.6% of the core
base, closure rebuild     af633bb efd5c5b global route +0.026   0        -0.261        0                  47,943 instances
                                                       (func)            (func, slow)
base, closure rebuild     af633bb efd5c5b ECO route                                             27 router
                                          (stopped)                                             after 64
                                                                                                passes
preeco, before the ECO    af633bb efd5c5b GDS and      +0.012   0        -0.310        0        0 router, 48,070 cells,
                                          sign-off     capture           (func, slow)           0 deck    712,524 um2,
                                                                                                          44.0% of the core
close, closure run        1979b7f efd5c5b global route -0.100   -0.246   -0.187        0                  47,940 instances
                                                       (func)   (func)   (func, slow)
close, closure run        7bade51 efd5c5b GDS and      -0.577   -0.577   +0.015        0        0 router, 48,360 cells,
                                          sign-off     capture  capture  (fast)                 0 deck,   714,500 um2,
                                                                                                5 antenna 44.0% of the core
close2, ECO again         d520901 efd5c5b GDS and      +0.051   0        +0.035        0        0 router, 48,235 cells,
                                          sign-off     capture           (fast)                 0 deck,   713,819 um2,
                                                                                                1 antenna 44.0% of the core
close3, from empty build  d1c5ef6 efd5c5b GDS and      +0.050   0        +0.022        0        0 router, 48,275 cells,
(signed off, release 1.0)                 sign-off     capture           (fast)                 0 deck,   714,309 um2,
                                                                                                0 antenna 44.0% of the core
eco1, metal-only ECO      81f8b9e efd5c5b GDS and      +0.056   0        +0.020        0        0 router, 48,275 cells,
(signed off, release 1.1)         + patch sign-off     capture           (fast)                 0 deck,   35 spares used,
                                                                                                0 antenna 78 nets changed
gate1, release 2.0        48098f5 48098f5 clock tree   +0.352   0                                         156 gates
(stopped in detailed                                   (func)
route)
gate2, release 2.0        3e9b3fd 48098f5 GDS and      -0.430   -0.430   +0.003        0        0 router, 679,556 um2,
from empty build                          sign-off     capture  capture  (func, slow)           0 deck,   91.9 mW
                                                                                                0 antenna
gate3, release 2.0        0b7e747 48098f5 global route +0.026   0        -0.155        0                  156 gates
(stopped in the ECO                                    (func)            (fast)
reroute)
gate4, release 2.0        a772f74 48098f5 GDS and      +0.057   0        -0.140        0        0 router, 95.2 mW
from empty build                          sign-off     capture           (shift, slow)          0 deck,
                                                                                                2 antenna
gate5, release 2.0        e56779e 48098f5 global route +0.002            -0.561        0
from empty build                                       (func)            (capture,
                                                                         slow)
gate5, release 2.0        e56779e 48098f5 GDS and      -1.262   -4.999   +0.008        0        0 router, 98.0 mW
from empty build                          sign-off     (func)   (func)   (shift, fast)          0 deck,
                                                                                                1 antenna
gate6, release 2.0        fca61d0 c2331a9 GDS and                        -0.192        0        19,508    read against
from empty build                          sign-off                       (shift, slow)          router,   a later tree
                                                                                                2 deck
gate7, release 2.0        2ee3e79 2ee3e79 global route -1.725                          0                  44,473 cells
from empty build                                       (pa_data                                           synthesised
                                                       budget,
                                                       flow
                                                       SDC)
gate7, release 2.0        2ee3e79 2ee3e79 GDS and      -5.881   -5.881   +0.039        0        19,301    99.0 mW
from empty build                          sign-off     (capture (capture (func, fast)           router,   whole run
                                                       SCD)     SCD)                            0 deck,
                                                                                                0 antenna
gate8, release 2.0        166a5ea 25e7fba global route -2.210                          0                  45,767 cells
from empty build                                       (pa_data                                           synthesised
                                                       budget,
                                                       flow
                                                       SDC)
gate8, release 2.0        166a5ea 25e7fba GDS and      -0.162   -0.514   -0.077        0        0 router, 100.4 mW
from empty build                          sign-off     (func)   (func)   (shift, slow)          0 deck,   whole run
                                          (slew step                                            0 antenna
                                          stopped)
gate9, release 2.0        782654a 6517ab5 global route -2.104                          0                  46,104 cells
                                                       (pa_data                                           synthesised
                                                       budget,
                                                       flow
                                                       SDC)
gate9, release 2.0        cf7ae6b 6517ab5 GDS and      -0.559   -4.879   +0.062        0        0 router, 99.4 mW
(ECO stage at cf7ae6b)                    sign-off     (func)   (func)   (func, fast)           0 deck,   whole run
                                                                                                0 antenna
gate10, release 2.0       9c9126d 6517ab5 GDS and      -0.257   -0.820   +0.062        0        0 router, 99.4 mW
(ECO stage on gate9's                     sign-off     (func)   (func)   (func, fast)           0 deck,   whole run
route)                                                                                          0 antenna
gate11, release 2.0       8e996c0 6517ab5 GDS and      +0.225   0        +0.064        0        0 router, 99.4 mW
from empty build                          sign-off     (func)            (func, fast)           0 deck,   whole run
(rings 5.0 um apart)                                                                            0 antenna
gate12, release 2.0       a7af60c 6517ab5 ECO route    +0.225                                             not reached
from empty build, not                     (stopped at  (func)
finished                                  its end)
========================= ======= ======= ============ ======== ======== ============= ======== ========= ==================

From the full-core Metal5 runs on, WNS and TNS are the worse of func and
mbist at the slow corner, and hold the worse of both at the corner named, each
read by ``make timing`` with one corner loaded. Placed timing uses ideal
clocks, later stages the built tree, and global route its own parasitics.
Run gate12's WNS is the ECO route's own reading of func on its extracted
wires after its repair rounds.
Cell area counts every standard cell in the core, with repair buffers, hold
buffers, spares and antenna diodes, but no fill or decap cells. Routed
timing reads the final extracted SPEF. The DRC column gives the router's own
count and the kit's decks in sign-off (density rules and TopMetal2 spacing,
without the pad markers that sign-off notes and does not count). The row
at 2f196c0 gives sign-off's own figures: the worst slack over every mode
and corner with extracted parasitics, one mode and corner a session, and
every placed standard cell without fill or decap.

Records:

- ``closure_rebuild.rst``: the rebuild from an empty build with the output-only panel pads, the
  buf_8 tree and the finer TopMetal1 straps, the ECO route that did not converge, and the sign-off
  of the database before the ECO (run preeco).
- ``preeco_worst_paths.rst``: run preeco's worst setup and hold paths, from sign-off's reports.
- ``closure_close.rst``: the closure run from an empty build (run close), whose ECO route
  converged once it started from a full global route, the ECO stage run again with its two fixes
  (run close2), and what their sign-off runs left open.
- ``close2_worst_paths.rst``: run close2's worst setup and hold paths, from sign-off's reports.
- ``closure_close3.rst``: run close3, ``make signoff`` from an empty build with the ECO stage's
  last two fixes, SIGNOFF PASS with every own check passing.
- ``close3_worst_paths.rst``: run close3's worst setup and hold paths, from sign-off's reports.
- ``release_1_0.rst``: the release run on run close3's database and the hand-off views.
- ``eco1.rst``: run eco1, release 1.1 built from release 1.0's final database as a metal-only
  change: the mapping onto spare groups, the routing rounds, timing before and after, the
  wiring comparison and the two builds before it.
- ``eco1_worst_paths.rst``: run eco1's worst setup and hold paths, from sign-off's reports.
- ``release_1_1.rst``: the release run of release 1.1 and its hand-off views.
- ``extra_decks.rst``: the kit's extra DRC rule decks on each release's GDS.
- ``power_analysis.rst``: release 1.0's power by group and unit at the workload, every register
  group's duty, and the groups to gate with their expected savings.
- ``gate2.rst``: release 2.0's first builds, runs gate1 (stopped) and gate2 (``make signoff`` from an
  empty build): power before and after by group and unit, the clock tree's figures, the worst
  setup, hold, gate-enable and SRAM read paths, the own checks, and what is left open.
- ``gate4.rst``: runs gate3 (stopped after its ECO passes), gate4 (``make signoff`` from an empty
  build at a772f74, with sign-off and own checks) and gate5 (the same at e56779e), and
  the clock-slew experiments on gate3's placement between them.
- ``gate7.rst``: runs gate6 and gate7 (``make signoff`` from empty builds with the repairs of
  DR-59 to DR-64), gate7's sign-off lines, the minimum-area markers, the capture path behind a
  rebuffer chain, the shift port skew and what was not run.
- ``gate7_worst_paths.rst``: the worst setup and hold paths of run gate7's sign-off.
- ``gate8.rst``: run gate8 (``make signoff`` from an empty build at 25e7fba with the short-frame
  framelock mend and the flow changes after gate7), the ECO route's stopped slew step, gate8's
  sign-off lines, the scan chain heads, the peak-load run, the own checks and the new bench test
  on three RTLs.
- ``gate8_worst_paths.rst``: the worst setup and hold paths of run gate8's sign-off.
- ``gate9.rst``: run gate9 (the per-panel round timer and the flow fixes for DR-57, DR-69 and
  DR-70), the ECO route's stop in its antenna repair, gate9's sign-off lines, the setup path,
  the forwarded-clock registers and chain heads, the peak-load run, the own checks, the new bench
  test on two RTLs and the new mutant survivors.
- ``gate9_worst_paths.rst``: the worst setup and hold paths of run gate9's sign-off.
- ``gate10.rst``: run gate10 (the ECO route's setup step at a 0.3 ns bound, on gate9's route),
  the step's changes, gate10's sign-off lines, the setup path, the peak-load run and the own
  checks.
- ``gate10_worst_paths.rst``: the worst setup and hold paths of run gate10's sign-off.
- ``gate11.rst``: run gate11 (the core rings 5.0 um apart for the kit's rule TM2.bR, from an
  empty build), the TopMetal2 spacing check on gate11's GDS and on a floorplan with the 4.0 um
  rings, gate11's sign-off lines, the slew and setup-goal misses, the peak-load run and the own
  checks.
- ``gate11_worst_paths.rst``: the worst setup and hold paths of run gate11's sign-off.
- ``gate12.rst``: run gate12 (the ECO route's slew and clock-slew repairs on the final wires,
  from an empty build), unfinished: the stages it reached, the repair rounds' changes and
  readings, the script error that stopped it, and the cause of the clock misses that its log
  shows (0 clock nets at the ECO's full reroute).
- ``gate12_worst_paths.rst``: the worst setup paths of run gate12's ECO route database at the
  slow corner, func and shift, on the flow's own extraction (no sign-off reports exist).
- ``dhub_gate12_eco_route.png``: run gate12's ECO route database (``make layout-image
  IMAGE_STAGE=5_route``); it has no final database.
- ``dhub_gate11_final.png``: run gate11's routed chip (``make layout-image IMAGE_STAGE=6_final``).

- ``synthesis.rst``: first synthesis of the real RTL, cells by kind.
- ``place_scan_enable.rst``: the scan enable that synthesis merges away, the
  scan inputs' edge through the panel A pads, and the functional paths.
- ``ci_flow_first.rst``: what the first ci-flow runs caught (macros off the
  row grid, spares without supplies, a floating VSS rail) and what is left.
- ``check_floorplan_broken.rst``: the floorplan check failing on a rotated
  macro moved into the keep-out.
- ``power_grid_metal5.rst``: Metal5 straps over the whole core (PDN-0179 and
  its cause), and the rows left without a strap pair.
- ``base_place_route.rst``: placement, clock tree and global route of run
  base, with the worst paths.
- ``base_signoff.rst``: detailed route, GDS and the first whole sign-off run
  of run base, and the functional-mode repair tried in run func.
- ``hold_decap_rebuild.rst``: sign-off's timing groups on run func, hold
  repair by corner and mode, the density trial, and the rebuild that was
  still in detailed routing when it was written.
- ``eco_signoff.rst``: the ECO stage by corner, the failed ECO before it, and
  the first whole sign-off run of the committed flow (run base at 2f196c0)
  with the own checks.
- ``base_eco_worst_paths.rst``: the worst setup and hold paths of that run.
- ``signoff.csv``: the main figures of the latest recorded run, written by
  the sign-off command's ``--record`` (``make signoff SIGNOFF_ARGS=--record``);
  not edited by hand.

``dhub_base_global_route.png`` shows run base at global route,
``dhub_base_eco_final.png`` run base at 2f196c0 after the ECO stage and fill,
``dhub_preeco_final.png`` run preeco's final database,
``dhub_close_final.png`` run close's, ``dhub_close2_final.png`` run close2's and
``dhub_close3_final.png`` run close3's, the signed-off database of release 1.0,
``dhub_eco1_final.png`` run eco1's with only the nets that release 1.1 routed drawn, and
``dhub_gate2_final.png`` run gate2's, ``dhub_gate4_final.png`` run gate4's and
``dhub_gate5_final.png`` run gate5's, ``dhub_gate7_final.png`` run gate7's and
``dhub_gate8_final.png`` run gate8's, ``dhub_gate9_final.png`` run gate9's and
``dhub_gate10_final.png`` run gate10's, release 2.0's latest final database.
