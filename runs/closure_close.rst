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
