Run close3: sign-off from an empty build
========================================

Run close2 (``closure_close.rst``) left two items open, each on one net after the ECO stage's full
reroute: a Metal2 antenna run into a sg13g2_buf_1 and one slew 1.3% over its limit. Both were
fixed in the ECO stage at 32a69b3:

- The ECO design pass repairs slew with 25% margin and load with 20% again (it had 10% in runs
  close and close2). The margin covers the full reroute, which lays every net out anew. It had been
  lowered while the reroute still followed the passes' incremental guides, where each new buffer
  across a macro broke the route; since the reroute starts from a full global route, that reason
  is gone.
- After the antenna rounds stop, a gate pin still over its ratio gets a larger gate: its cell
  becomes the smallest stronger cell of its kind whose input gate area covers the ratio with 20% to
  spare, placed in its free run over decap cells only, and the router mends it in the same
  session. Run close2's last net kept its ratio after four diodes because the router joined each
  diode through a Metal3 hop off the long Metal2 run, and such a diode does not count for Metal2;
  gate area counts on every layer. Tried on run close2's routed database in a session of its own
  (``place10732`` would have become a sg13g2_buf_8 in place, placement legal). In run close3 the
  antenna rounds ended at none, so this step had nothing to do and did not run.

``signoff/pending`` was emptied at d1c5ef6, since a row under which nothing fails fails the list.

``build/`` was a new, empty folder under ``/var/cache``. ``make route NUM_CORES=8`` started at
f171773, and ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` followed it at d1c5ef6 (run close3).
The commits in between changed only the ECO stage's inputs and the pending list, and make redid no
stage before the ECO. The route stage's logs equal run close's line for line but for times: the
flow repeats exactly at a fixed thread count.

Before that, the ECO stage with the same two fixes was run on run close's routed database in a
separate work tree and build (ECO, final, GDS and sign-off). Its passes, router counts and sign-off
figures are the ones of run close3 below; its sign-off failed only on the two pending rows it
still had.

Stages of run close3
--------------------

==================== ========= ===================================================================
stage                time      result
==================== ========= ===================================================================
synthesis to place   5 min     45,246 cells synthesised, 34,654 logic cells, 16 chains of 294 and
                               295 flops
clock tree, hold     3 min     as run close
global route         10 min    0 overflow; as run close
detailed route       102 min   as run close: 0 violations after 11 iterations, then the same five
                               antenna rounds on two nets (a second run shared the machine)
ECO passes           8 min     resize pass: nothing to upsize; design pass (25%/20%): 36 buffers
                               in 26 nets, 14 SRAM input drivers upsized, 16 rerouted nets across
                               a macro; hold passes: 149 cells
ECO route            66 min    incremental route refused (DRT-1010, 406 nets to route); full
                               global route with antenna repair (104 nets: 128 jumpers, 32
                               diodes, then none left); 0 router violations after 8 iterations (23
                               min); three antenna rounds (41, 3, 1 nets, then none)
final and GDS        7 min
sign-off             24 min    SIGNOFF PASS, 29 checks passed (below); own checks 2 min
==================== ========= ===================================================================

Sign-off of run close3
----------------------

::

    PASS  antenna      1 of 1 items passed, 56 s
    PASS  electrical   37 of 37 items passed, 380 s
    PASS  slack        69 of 69 items passed, 383 s
    PASS  clocks       44 of 44 items passed, 423 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1160 s
    PASS  routing      5 of 5 items passed, 1206 s
    PASS  lvs          23 of 23 items passed, 1357 s
    SIGNOFF PASS dhub: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    scan-shift: all 16 chains shift their pattern intact
    reset-x: no control output of the RTL is unknown after reset
    reset-x: no control output of the netlist is unknown after reset
    current-density: all segments and vias within 56% of DCCURRENTDENSITY
    spare-distance: every cell within reach of a spare group
    decap-share: share and spread met
    check-floorplan: all checks passed
    own-checks: all passed on /work/main/build/flow/results/ihp-sg13g2/dhub/base/6_final.odb

================================= ========================== ==========================================
item                              run close2 at d520901      run close3 at d1c5ef6
================================= ========================== ==========================================
antenna                           1 net (Metal2 ratio 293)   0 nets
electrical                        one pin at 2.539 ns        0 pins over; worst load the pads' own
                                  (limit 2.507)              board loads (10 pF, spi_miso 9.67 pF)
setup, func and mbist             +0.111 ns                  +0.085 ns
setup, capture                    +0.051 ns                  +0.050 ns (link_data, slow corner)
hold, worst                       +0.035 ns (fast corner)    +0.022 ns (fast corner)
clock-pin slew at typical         114.3 ps                   97.2 ps
worst port skew                   0.926 ns (SPI, limit 3)    0.930 ns (SPI, limit 3)
IR drop, VDD                      0.29% (3.42 mV)            0.29% (3.43 mV)
power at the workload             113.7 mW                   113.7 mW (pads 72.2, clock 19.7)
placed standard cells             48,235                     48,275
DRC, routing, LVS                 pass                       pass
worst Metal1 rail segment         71.3% of the 56% bound     71.4%
================================= ========================== ==========================================

Worst paths are in ``close3_worst_paths.rst``. The worst hold path is the MBIST read enable into
a bank B SRAM at the fast corner, as in run close2, now at +0.022 ns against +0.035. The ECO's hold
passes work to a margin of 0.08 ns on the wires before the full reroute; the reroute's new wires
were not compared net by net with run close2's.

``runs/signoff.csv`` holds run close3's figures, written by its ``--record``. The layout picture of
its final database is ``dhub_close3_final.png``. The release run on this database and ``make
handoff`` are recorded in ``release_1_0.rst``.
