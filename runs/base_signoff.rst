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

====================== ============= =======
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
between lines wider than 2.5 um over a run of 50 um) at 4.12 um above the
VSS TopMetal2 straps at y 1476.88 um (x 1790 to 2041 um) and 456.88 um
(x 1667 to 1802 um). No fill or strap lies there, so the upper shape is most
likely a clock net on TopMetal2 with the tree's double-width rule, which the
router holds to the LEF spacing only. Building the tree with
``-apply_ndr none``, or keeping clock nets below TopMetal2, would remove it.
The Pad.fR markers of the bond pads are noted by sign-off and not counted.
