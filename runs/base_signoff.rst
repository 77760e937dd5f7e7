Run base: detailed route, GDS and the first sign-off run
========================================================

Run ``base``, flow commit 10ca470 (clock tree to GDS), RTL commit 3b2b079,
constraints commit 78bf2bd. ``make gds`` and then ``make signoff``, which
runs ``signoff run signoff/dhub.toml --out build/signoff/full`` and
``make own-checks``.

Detailed route and GDS
----------------------

- 5910 decap cells (8.4% of the standard-cell area) go into the row gaps
  before detailed routing. Detailed routing ends with no violation and, after
  three rounds of antenna repair, no antenna violation::

      [INFO FLW-0980] Inserted 5910 decap cells, 8.4% of the standard-cell area.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO ANT-0002] Found 0 net violations.

- The first final report stopped on 100 fill and decap cells east of bank B
  whose VSS rail was missing (PSM-0069). The keep-out's lower edge lies on
  a row edge, and pdngen drops a rail that touches the keep-out's Metal1
  obstruction. The keep-out script now removes that row too.
- The GDS is the stock merge of the routed chip with the pad, bond pad,
  SRAM and cell views, to which ``flow/gds_merge.py`` adds the kit's seal
  ring PCell and Activ, GatPoly and Metal1 fill outside every cell instance::

      Seal ring 2620.00 x 2620.00 um inside a 25.0 um edge box
      Free area for fill 0.678 mm2 of 7.129 mm2
      FILL_ACTIV: 19911 shapes, 0.230 mm2
      FILL_GATPOLY: 18754 shapes, 0.131 mm2
      FILL_METAL1: 26455 shapes, 0.265 mm2

Timing
------

Read by ``make timing`` on ``6_final.odb`` with the flow's extracted SPEF,
one corner per session:

=========== ========= ========= ========== ==========
run, mode   setup WNS setup TNS hold, slow hold, fast
=========== ========= ========= ========== ==========
base, func  -0.070    -0.078    -0.677     -0.351
base, mbist -0.070    -0.078    -0.677     -0.351
func, func  +0.251    0         -0.007     -0.032
func, mbist +0.251    0         +0.141
=========== ========= ========= ========== ==========

Times are in ns. The hold misses of run base are the MISO reset removal
(see the global route record). Those of run func are one SRAM address pin
(A_ADDR[2] of bank B, 7 ps at the slow corner) and 32 ps at the fast corner.

The worst setup path of run base runs from the panel C port's hold register
to a port data register through 12 hold delay cells (7.3 ns), which the
flow's hold repair inserted against the flow SDC with test_mode free. There
the core clock reaches the port registers through the test clock
multiplexer, and the output hold check against the forwarded clock misses by
up to 5.3 ns::

    Startpoint: u_core.g_port[2].u_port_out.hold$_DFFE_PN1P_ (... clocked by clk)
    Endpoint: u_core.g_port[2].u_port_out.port_data[11]$_DFF_PN0_ (... clocked by pc_pclk)
      1    0.072    0.388    0.958   13.081 v hold15747/X (sg13g2_dlygate4sd3_1)
      ...
      1    0.003    0.059    0.630   20.455 v hold14052/X (sg13g2_dlygate4sd3_1)
     -0.070   slack (VIOLATED)

Run func
--------

Run ``func`` starts from run base's placement, with the repair after the
tree reading the functional SDC over the flow SDC (flow commit cf12e28), and
shift hold repaired from the shift constraints in a session of its own as
before. Hold repair after the tree then adds 40 cells instead of 1451,
detailed routing ends with no violation and no antenna violation, and the
routed setup WNS is +0.251 ns in func and mbist at the slow corner. The MISO
reset removal check is repaired as well. Sign-off was not run on run func;
the run below reads run base.

Sign-off of run base
--------------------

``make signoff`` on run base's ``6_final.odb`` and ``6_final.gds``. Every
check of design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, parasitics, corners,
power, ir, routing, constrained, sdc, exceptions and lvs passes its own
items. Each of them is still reported as FAIL, only because its row in the
pending list is left::

    FAIL  lvs          24 of 25 items passed, 1337 s
            fail pending/*: nothing fails under the pending row dhub:lvs: remove the row

The static drop at the workload's 51.9 mW, fed at the pads only, is 0.45%
on VDD and 0.34% on VSS against the 1.6% limit::

    Worstcase IR drop: 5.38e-03 V
    Percentage drop  : 0.45 %

The kit's density deck fails on three layers after the flow's and the GDS
script's fill:

==================== ============= =======
layer                density       limit
==================== ============= =======
Activ                30.77%        35% min
GatPoly              12.77%        15% min
Metal2               32.40%        35% min
Metal1               40.90%        35% min
Metal3 to Metal5     49.1 to 54.9% 35% min
TopMetal1, TopMetal2 46.0%, 45.8%  25% min
==================== ============= =======

Most of the core's free row area holds fill cells, which carry little Activ,
GatPoly or Metal1 (17%, 13% and 13% of a ``sg13g2_fill_2``, against 38%,
30% and 43% of a ``sg13g2_decap_8``). Filling about 90% of the free row area
with decap cells before detailed routing should add about 5 points of Activ
and 4 of GatPoly. Metal2 needs fill between the vertical Metal2 wires over
the rows. Neither is in this run.

The back-end deck finds two TopMetal2 spacing markers (TM2.bR, 5.0 um
between lines wider than 2.5 um over a run of 50 um) 4.12 um above the VSS
TopMetal2 straps at y 1476.88 um (x 1790 to 2041 um) and 456.88 um (x 1667
to 1802 um). No fill or strap lies there, so the upper shape is most likely
a clock net on TopMetal2 with the tree's double-width rule, which the router
holds to the LEF spacing only. Building the tree with ``-apply_ndr none``,
or keeping clock nets below TopMetal2, would remove it. The Pad.fR markers
of the bond pads are noted by sign-off and not counted.
