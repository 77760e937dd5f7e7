Metal5 straps over the whole core
=================================

The plan asks for Metal5 horizontal and TopMetal1 vertical straps over the
whole core. The first grid carried Metal5 only over the SRAMs, because a
core-wide Metal5 grid made pdngen fail after a long run::

    [WARNING PDN-0178] Remaining channel (360.0000, 400.4600) - (2309.7600, 419.8000) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (360.0000, 445.8200) - (2309.7600, 465.1600) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal5 runs in the same direction as the Metal1 rails, and the rails reach
the grid only through via stacks up to TopMetal1. The trial grid put its
2 um Metal5 pairs at an offset that lay over the rails, so every rail under
or next to a strap lost its via stack. pdngen takes each such band of rows as
a channel and tries to repair it with straps on the next layer up, which is
Metal5 again and cannot reach a horizontal rail. The bands repeat at the strap
pitch (45.36 um), so the whole core failed.

We placed each strap in the middle of a row and varied its width, running
pdngen alone on the same floorplan database:

============ ============================ ==========
width (um)    result                       time (s)
============ ============================ ==========
2.0           PDN-0179, 70 channels         35
1.8           PDN-0179, 70 channels         42
1.6           PDN-0179, 70 channels         42
1.4           built                         1
1.2           built                         1
1.0           built                         1
============ ============================ ==========

Straps of up to 1.4 um leave the rails' via stacks free. We use 1.2 um for
margin, a VDD and VSS pair in two neighbouring rows every 12 rows
(45.36 um).

Rows without a strap pair
-------------------------

With Metal5 in the grid, pdngen's channel repair no longer adds TopMetal1
straps, and two kinds of short row pieces were left without a strap of each
supply:

- the 40.32 um gap between the two columns of banks A and C. Its rows were
  35.5 um wide and held only the VSS strap of the 60 um TopMetal1 pair::

      [WARNING PDN-0178] Remaining channel (840.9600, 1765.0400) - (876.4800, 1969.6000) on Metal1 for nets: VDD

- the row piece just above the gap between banks A and B, next to bank B's
  top edge. The earlier cut stopped at the keep-out's lower edge
  (1920.24 um), and the 35.5 um row piece above it kept its VSS rail with no
  strap. This is the rail that ci-flow reported::

      [WARNING PSM-0038] Unconnected shape on net VSS at (1297.920um, 1920.020um) - (1333.440um, 1920.460um), layer: Metal1.

Every bank's column gap now gets a hard placement blockage and no rows, and
the A-B gap cut runs to the first row edge clear of bank B's 2 um halo
(1924.02 um).

Result
------

Flow commit 7f72b93, ``make floorplan`` and ``make ci-flow``: pdngen takes
under 6 s, every SRAM stripe keeps its via, and both nets are whole::

    [INFO FLW-0952] All 1248 SRAM supply stripes have vias from the grid.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The IR drop of this grid at the workload's power is measured only by the
sign-off run on the routed layout.
