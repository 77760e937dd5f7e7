Closure rebuild from an empty build
===================================

The rebuild carried every closure fix in one run: panel A on output pads with the scan access on
the link pads, the clock tree on sg13g2_buf_8, TopMetal1 straps of 2.5 um every 20 um, and a post-route
ECO that routes only the touched nets. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` was
started on an empty ``build/`` at flow af633bb (run base). A first start at 54a521d was stopped
four minutes into detailed routing to take the ECO route change, and ``build/`` was emptied again.

Run base did not reach sign-off. Its ECO stage routed the chip again in full and left router
violations, so its sign-off run never started. The database routed before the ECO stage was taken
through fill, the merged GDS and the whole sign-off as run preeco, so that every other fix could
be judged on the new chip.

Stages of run base
------------------

==================== ========= ===================================================================
stage                time      result
==================== ========= ===================================================================
synthesis to place   6 min     45,246 cells synthesised, 34,654 logic cells; 16 chains of 294 and
                               295 flops stitched from the link_data pads (FLW-0965)
clock tree, hold     5 min     shift-mode hold -1.192 ns on 463 endpoints before repair, 795 hold
                               buffers; func and panel sessions met
global route         3 min     0 overflow; func setup +0.026 ns at the slow corner, one corner a
                               session (``make timing``)
detailed route       76 min    0 violations after 10 iterations and two antenna rounds
ECO passes           9 min     design pass: 209 buffers in 136 nets, 35 SRAM input drivers upsized;
                               hold passes: 29 buffers; before repair func setup +0.154 ns and
                               hold -0.310 ns at the slow corner
ECO route            stopped   below
==================== ========= ===================================================================

ECO route
---------

The ECO passes destroyed the wires of the 494 nets they touched. The router refused the wires it
had written itself, read back from the database::

    [INFO FLW-0973] 494 nets to route, the other wires are kept.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(448.675, 2014.87) end=(449.28, 2013.06), layer Metal2 on net net220
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(601.525, 319.83) end=(601.44, 321.72), layer Metal3 on net core_spi_miso_enable
    [WARNING FLW-0974] Routing the changed nets alone failed (DRT-1010), every signal net is routed again.

Every refused wire is a pin access stub at an off-grid SRAM pin row (y = 656.15, 898.07, 2014.87 um)
or at a pad pin (y = 319.83, 2350.145 um). The same ECO on a small block with no macros or pads
rerouted 6 to 72 nets and kept the rest (415 of 421 untouched nets identical, 22 s against 41 s
for a full reroute). A trial on a copy of the chip's ECO database destroyed, in addition, the wires of
the 2,149 nets at SRAM or pad pins, so that no refused wire was left. The router then found
346,252 violations after its first iteration (105,931 Metal2 minimum-area and 104,846 Metal3 shorts,
14.5 minutes at 4 threads), so the kept wires do not come back legal either, and the trial was
stopped. Incremental detailed routing does not serve this chip with this router. Only a second
``detailed_route`` in the same session, before the wires are written, starts from them cleanly
(the antenna rounds do that).

The fallback full reroute took 78 minutes and ended its 64 iterations at 27 violations::

    Short violation type: Short  srcs: net:net17068 net:VDD  bbox = (1009.12, 1843.82) - (1009.32, 1845.82) on Layer Metal5
    Short violation type: Short  srcs: net:net17012 net:net16985  bbox = (1439.32, 706.46) - (1440.96, 721.54) on Layer TopMetal1

All of them are on Metal5, TopVia1 and TopMetal1 over banks A and C. The nets are those of the
design pass's long-wire buffers (``wire170xx``, sg13g2_buf_8). The resizer put them over the
macros, and the ECO then moved each to the nearest run of decap cells, in the rows beside the bank.
Each net now crosses a macro (from y = 1,750 to 1,990 um, for example), where only Metal5, between
the SRAM grid's 2 um straps every 10 um, and TopMetal1 are free. The first antenna round, in the
same session, stalled between 44 and 100 violations, and so did the second and third. make was
stopped in the third round (52 to 79 violations). The first detailed route, without these nets, had converged in 10
iterations. The next fix is to stop the design pass from buffering across a macro. Candidates are
a repair before routing with the SRAM nets' real length, or buffers placed at the macro's edge
with the net rerouted around it. Neither was tried.

Run preeco: sign-off of the database before the ECO
----------------------------------------------------

``5_3_routed.odb`` of run base went through the final and GDS steps as the variant preeco, then
``signoff run signoff/dhub.toml -D variant=preeco --out build/signoff/preeco`` and ``make
own-checks FLOW_VARIANT=preeco OWN_CURRENTS=build/signoff/preeco/ir``::

    PASS  drc          3 of 3 items passed, 1635 s
    PASS  routing      5 of 5 items passed, 1754 s
    PASS  lvs          23 of 23 items passed, 1901 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  electrical   13 of 37 items passed, 597 s
            fail capacitance/func/slow_1p08V_125C: 29 pins over; worst u_pad_s_spi_miso/pad 1.017e+04 fF (at most 1e+04), ...
    FAIL  slack        63 of 69 items passed, 610 s
            fail hold/func/slow_1p08V_125C: -0.30967 ns (at least 0), u_core.g_panel[0].u_panel.u_reader.pix_data[2]$_DFFE_PN0P_/Q to u_core.g_port[0].u_port_out.port_data[2]$_DFF_PN0_/D; 3 of 5087 endpoints miss
    FAIL  clocks       40 of 44 items passed, 694 s
            fail slew/func/typ_1p20V_25C: 164.63 ps (at most 150), u_core.g_panel[0].u_panel.u_loop.integral[8]$_DFFE_PN0P_/CLK; 1 of 4808 pins over
    FAIL  crossings    11 of 14 items passed, 303 s
            fail unlisted/func: 32 crossings with no [[crossing]] entry: link_data[9] (asynchronous) to u_core.u_link_rx.rise_data[9] (link_clk)
    SIGNOFF FAIL dhub (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

    scan-shift: all 16 chains shift their pattern intact
    current-density: all segments and vias within 56% of DCCURRENTDENSITY
    own-checks: all passed on /work/main/build/flow/results/ihp-sg13g2/dhub/preeco/6_final.odb

Results against the fixes (worst paths in ``preeco_worst_paths.rst``):

================================= ========================== ==========================================
item                              run base at 2f196c0        run preeco at af633bb
================================= ========================== ==========================================
panel pads outside their tables   18 (panel A, 10.29 pF)     none; spi_miso at 10.17 pF (below)
worst Metal1 rail segment         139% of the 56% bound      60.9% (VSS at 1792.2, 453.3 um)
worst other layer                 18.8% (TopMetal1)          14.7% (TopMetal1)
IR drop, VDD                      0.36%                      0.29% (3.47 mV)
clock-pin slew at typical         74 ps (buf_16 tree)        164.6 ps on one pin, 150 ps allowed
port skew (clocks item)           0.358 ns link capture      0.933 ns worst item, all pass
setup, worst                      +0.112 ns (capture)        +0.012 ns (capture, SPI address to
                                                             read value); func +0.154 ns
hold, worst                       +0.036 ns (after ECO)      -0.310 ns (no ECO)
power at the workload             133.2 mW                   113.3 mW (pads 72.3, clock 19.2)
scan shift, 16 chains             pass                       pass (from link_data to pc_data)
DRC, routing, LVS                 pass                       pass
================================= ========================== ==========================================

Causes of what remains:

- crossings: the bound from link_data to the chain heads' SCD pins makes the check take link_data
  for an asynchronous input. The sign-off configuration now lists it as source-synchronous. On the
  same database the check then passes (``--only crossings``, 15 of 15).
- electrical, spi_miso: every tristate pad of the kit is tabled to 10 pF, and the pad's own 0.17 pF
  pin adds to the 10 pF board load that the constraints put on every output. The requirements
  give 10 pF for the panel outputs alone, so the MISO load is this design's own assumption. It
  needs a stated board load inside the tables, or a pad that the kit does not have.
- electrical, SRAM pins, and hold: the ECO's slew and load pass and its hold passes repair these
  (on run base's ECO database: func setup +0.154 ns and hold +0.08 ns estimated after the passes).
  They stay open because the ECO route did not converge.
- clocks: one leaf of the sg13g2_buf_8 tree drives a register 164.6 ps slow at the typical corner.
  The tree needs a slew target at the leaves (a larger buffer or a smaller cluster there).
- record: ``runs/signoff.csv`` holds run base's figures of 2f196c0, and this run was not recorded.

Not run: the release run and sign-off of run base's ECO database, which does not exist. The
hand-off views were built from run preeco's final database (``make handoff FLOW_VARIANT=preeco``)
to try the scripts on the chip.
