Closure run from an empty build
===============================

The run carried the fixes for what run base and run preeco left open (``closure_rebuild.rst``):
the panel port registers' hold repaired at the slow corner alone, long clock tree nets on
sg13g2_buf_16, larger slew and load margins in the global-route repairs, a resize pass ahead of the
ECO's design pass, a 9.5 pF MISO board load, and a full global route ahead of the ECO's full
reroute. ``build/`` was a new, empty folder under ``/var/cache``. ``make route NUM_CORES=8`` started
at 1979b7f, and ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` followed it at 7bade51 (run
close). The commits in between changed only the ECO stage's inputs and documents, and make redid no
stage before the ECO.

Stages of run close
-------------------

==================== ========= ===================================================================
stage                time      result
==================== ========= ===================================================================
synthesis to place   5 min     45,246 cells synthesised, 34,654 logic cells, 16 chains of 294 and
                               295 flops
clock tree, hold     2 min     28 tree nets over 600 um on sg13g2_buf_16 (FLW-0986); the new
                               slow-corner panel pass found -0.973 ns on 49 endpoints and met them
                               with 70 buffers
global route         8 min     0 overflow; the repair with 45% load and 50% slew margin put 560
                               buffers in 467 nets; func setup -0.100 ns and hold -0.187 ns at
                               the slow corner (``make timing``, before extraction)
detailed route       94 min    0 violations after 11 iterations (26 min), then five antenna rounds
                               on the same two nets (68 min)
ECO passes           7 min     resize pass: nothing to upsize; design pass: 23 buffers in 17 nets,
                               19 SRAM input drivers upsized, 11 rerouted nets across a macro;
                               hold passes: 146 cells
ECO route            89 min    incremental route refused (DRT-1010), full global route, 0
                               violations after 10 iterations (21 min), five antenna rounds
                               (94, 11, 7, 6, 5 nets)
final and GDS        5 min
sign-off             21 min    below; own checks 4 min
==================== ========= ===================================================================

The global route ahead of the full reroute is the fix that let the ECO converge. The same
reroute of run base's ECO database, run again with it, ended in 9 iterations at 0 violations,
against 11 to 27 violations after 64 iterations from the ECO passes' incremental guides.

Sign-off of run close
---------------------

::

    FAIL  antenna      0 of 1 items passed, 259 s
            fail nets: 5 nets break an antenna rule: net15592 on Metal2 at u_core.u_link_rx.rise_data[14]$_DFF_PN0_/D (ratio 445.48, at most 200.00), net13920 on Metal2 at fanout16856/A (ratio 285.78, at most 200.00), core_link_data[0] on Metal2 at hold15809/A (ratio 777.70, at most 200.00) and 2 more
    FAIL  electrical   37 of 38 items passed, 338 s
            fail pending/*: nothing fails under the pending row dhub:electrical: remove the row
    FAIL  clocks       44 of 45 items passed, 361 s
            fail pending/*: nothing fails under the pending row dhub:clocks: remove the row
    OPEN  slack        66 of 69 items passed, 363 s
            fail setup/capture/slow_1p08V_125C: -0.57667 ns (at least 0), link_data[3] to u_core.u_link_rx.fall_data[3]$_DFF_NN0_/D; 1 of 9975 endpoints miss
    FAIL  sdc          36 of 40 items passed, 364 s
            fail load/func: spi_miso: 9500 fF (above 0 and at least 10000)
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  lvs          23 of 23 items passed, 1264 s
    SIGNOFF FAIL dhub (not signed off): 24 passed; failed: antenna, clocks, electrical, sdc; open: slack

    own-checks: all passed on /work/main/build/flow/results/ihp-sg13g2/dhub/base/6_final.odb

================================= ========================== ==========================================
item                              run preeco at af633bb      run close at 7bade51
================================= ========================== ==========================================
hold, worst                       -0.310 ns (no ECO)         +0.015 ns (fast corner, every mode)
setup, func and mbist             +0.154 ns                  +0.123 ns
setup, capture                    +0.012 ns                  -0.577 ns (one link_data endpoint)
clock-pin slew at typical         164.6 ps on one pin        104.6 ps worst
SRAM pin slew and load            34 and 29 pins over        none over
spi_miso pad load                 10.17 pF (tables: 10)      9.67 pF
antenna                           pass                       5 nets over the rule
worst Metal1 rail segment         60.9% of the 56% bound     71.2%
IR drop, VDD                      0.29%                      0.29% (3.43 mV)
power at the workload             113.3 mW                   113.7 mW (pads 72.3, clock 19.7)
DRC, routing, LVS                 pass                       pass
================================= ========================== ==========================================

Causes:

- Capture setup: the design pass's fanout repair put a sg13g2_buf_1 (``fanout16856``) behind the
  delay cell on ``link_data[3]``. Its net had eight loads, six of them antenna diodes, and the
  resizer counts diodes as fanout where sign-off does not. The buffer drives 118 fF at 0.61 ns of
  slew, and the register's setup time grows with it::

        4.0000    4.0000 v input external delay
        0.8149    5.0612 v u_pad_w_link_data_3/p2c (sg13g2_IOPadIn)
        0.8410    5.9021 v hold15458/X (sg13g2_dlygate4sd3_1)
        0.2483    6.1504 v wire13921/X (sg13g2_buf_8)
        0.6192    6.7697 v fanout16856/X (sg13g2_buf_1)
       -0.5066    6.1957   library setup time
                 -0.5767   slack (VIOLATED)

  Before the ECO the same kind of path had +0.031 ns (probe of the routed database). The design
  pass now holds any net that passes the fanout limit only through diodes (d520901).
- Antenna: the full reroute began without the route stage's global antenna repair, so 94 nets
  reached the detailed rounds, and five long Metal2 runs into link-side gates stayed. The ECO
  route now repairs antennas on its global route, with jumpers and diodes, as the route stage
  does (d520901).
- sdc: sign-off's own load entry named every port at 10 pF, so the 9.5 pF on spi_miso failed it.
  The entry now names the panel ports and ``irq``, and spi_miso has its own (sdc 40 of 40 with the
  new entry).
- electrical and clocks: nothing fails. Their pending rows were removed.

The layout picture of run close's final database is ``dhub_close_final.png``.

Run close2: the ECO stage again with the fixes
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` at d520901 on run close's build (run close2).
make found only the ECO stage's inputs changed and redid the ECO, final, GDS and sign-off steps
from run close's routed database.

==================== ========= ===================================================================
stage                time      result
==================== ========= ===================================================================
ECO passes           6 min     design pass: 6 nets over the fanout limit through diodes alone held
                               (FLW-0969), 15 buffers in 12 nets, 19 SRAM input drivers upsized;
                               hold passes: 149 cells
ECO route            74 min    global antenna repair: 108 nets, 135 jumpers and 20 diodes; 0
                               router violations after 8 iterations (21 min); four antenna rounds
                               (39, 3, 2, 1, 1 nets)
final and GDS        7 min
sign-off             24 min    below
==================== ========= ===================================================================

::

    FAIL  antenna      0 of 1 items passed, 210 s
            fail nets: 1 nets break an antenna rule: net16275 on Metal2 at place10732/A (ratio 293.08, at most 200.00)
    FAIL  electrical   33 of 37 items passed, 419 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _73043_/B 2.542 ns (at most 2.507), _73042_/Y 2.539 ns (at most 2.507)
    PASS  slack        69 of 69 items passed, 428 s
    PASS  clocks       44 of 44 items passed, 444 s
    PASS  sdc          40 of 40 items passed, 447 s
    PASS  drc          3 of 3 items passed, 1203 s
    PASS  lvs          23 of 23 items passed, 1451 s
    SIGNOFF FAIL dhub (not signed off): 27 passed; failed: antenna, electrical

================================= ========================== ==========================================
item                              run close at 7bade51       run close2 at d520901
================================= ========================== ==========================================
setup, capture                    -0.577 ns                  +0.051 ns (link_data[7], slow corner)
setup, func and mbist             +0.123 ns                  +0.111 ns
hold, worst                       +0.015 ns                  +0.035 ns (fast corner)
antenna                           5 nets                     1 net (Metal2 ratio 293, limit 200)
electrical                        pass                       one net 1.3% over its slew limit
clock-pin slew at typical         104.6 ps                   114.3 ps
IR drop, VDD                      0.29%                      0.29% (3.42 mV)
power at the workload             113.7 mW                   113.7 mW
DRC, routing, LVS                 pass                       pass
================================= ========================== ==========================================

Worst paths are in ``close2_worst_paths.rst``. Causes of what remains:

- Antenna: ``net16275`` runs on Metal2 into ``place10732/A`` (sg13g2_buf_1) beside bank B's
  ``A_DIN[26]``. The global repair and four detailed rounds brought the count from 108 nets to
  this one, and the last round's diode left it as it was. Not tried: a jumper on that net, or a
  larger buffer there before routing.
- Electrical: ``_73042_`` (sg13g2_o21ai_1, the kind's only size) drives one gate over a long net
  at 2.539 ns of slew, against 2.507. The design pass reads the routed wires before the ECO's
  full reroute, and with its 10% margin it left this net, which the reroute made longer. The
  margin was lowered from 25% while the reroute still followed the passes' incremental guides
  and crossed macros with every new buffer; with the full global route that reason is gone.
- Both failing items are in ``signoff/pending`` with these causes.

Run close2's own checks all pass: scan shift through 16 chains, four-state reset on RTL and netlist,
worst Metal1 rail segment at 71.3% of the 56% bound, decap at 252.0% of the cell area, and the
floorplan check.

``runs/signoff.csv`` holds run close2's figures, written by its ``--record``. The layout picture
of its final database is ``dhub_close2_final.png``. Not run: the release run, which needs SIGNOFF
PASS, and ``make handoff`` on this database.
