Own checks on the placed database
=================================

``make own-checks`` runs the checks that the sign-off command does not make.
It takes ``6_final.odb`` once that exists, else the newer of ``3_place.odb``
and ``3_3_place_gp.odb``, and writes the netlist from that database with
``write_verilog``. Every check runs even when an earlier one fails, and a
missing input fails its check. The whole set takes under a minute.

================================ ================================================= ==============================
target                           script                                            input
================================ ================================================= ==============================
``own-scan-shift``               ``scripts/scan_shift.py``                         netlist, ``scan_chains.rpt``
``own-reset-x-rtl``              ``scripts/reset_x.py``                            RTL of the design file
``own-reset-x-netlist``          ``scripts/reset_x.py``                            netlist
``own-current-density``          ``scripts/current_density.py``                    ``build/signoff/dhub/ir``
``own-spare-distance``           ``scripts/spare_distance.py``                     database
``own-decap-share``              ``scripts/decap_share.py``                        database
================================ ================================================= ==============================

The scan shift runs in Icarus with cell models that ``scripts/cell_models.py``
writes from the Liberty functions. Their registers update 0.1 ns after the
edge, because with zero-delay models a flop behind a deeper clock branch (a
test clock mux, later the tree) takes its neighbour's new value. The reset
check uses the kit's own four-state models instead. No SDC limits the slew on
clock paths (no ``set_max_transition -clock_path`` in ``constraints/``), so
there is no clock-pin slew script.

Results on the placed database
------------------------------

The run used ``3_3_place_gp.odb`` of 05:36, whose stitch report matches it
(4,710 scan flops); ``3_place.odb`` is from an earlier run and has a different
chain split. ``make own-checks`` exits with status 2::

    scan-shift: all 16 chains shift their pattern intact
    reset-x: FAIL: the RTL does not build in Icarus
    reset-x: no control output of the netlist is unknown after reset
    current-density: 2 failures
    0 tied-off groups of 36
    FAIL: no tied-off spare group
    decap-share: 2 failures
    own-checks: FAIL: own-reset-x-rtl own-current-density own-spare-distance own-decap-share

=================== ========== ================================================================
check               result     cause
=================== ========== ================================================================
scan shift          pass       16 chains of 294 or 295 flops, 320 pattern bits each, intact
reset X, RTL        fail       ``pkt_parser.sv`` lines 174 and 185 assign a ``?:`` of two
                               enum values to ``state_next``, which Icarus refuses without a
                               cast
reset X, netlist    pass       no unknown control output from rst_n release through an SPI read
current density     fail       no whole sign-off run yet, so no current files
spare distance      fail       the spare flops' CLK pins float, so no group is tied off
decap share         fail       decap goes in before detailed routing, so the placed database
                               has none
=================== ========== ================================================================

The RTL does build once those two lines carry a cast (``state_t'(...)``) in a
scratch copy, and it then passes the reset check. Chains 0, 1, 7, 12 and 15
start with falling-edge flops and shift in one cycle less than their length, as the
stitch order intends.

Two more figures come from scratch copies of ``3_place.odb`` made by
``tests/faults/layout_faults.tcl``:

- With the spare flops' clocks tied, the farthest cell is 259.9 um from a
  group (18 cells beyond 250 um, all along the north edge of bank A, where
  the spare points were moved off the SRAMs). The spare grid needs a smaller
  pitch there or points moved sideways too.
- After the flow's own decap step the share is 8.40%, but the 350 um tile at
  (1760, 1763) um holds none. Its rows (35,700 um2, beside bank B and the
  keep-out) carry no cells, and ``flow/decap.tcl`` puts a gap's decap at the
  gap's west end, so the east ends of empty rows get none.

Seen failing on bad inputs
--------------------------

Each bad input lives in ``build/checks/faults/`` and was made by the scripts
in ``tests/faults/`` (the reset faults by hand, as noted).

Scan shift, chain 5 made one flop short (``chain_fault.tcl``), exit 1::

    chain 4: shifts in 294 cycles, 321 bits intact
    FAIL: chain 5 shifts in 294 cycles, expected 295
    SCAN FAIL: 1 chains
    scan-shift: FAIL: the shift simulation did not pass

Reset X, RTL copy without the reset of ``port_de``, exit 1::

    FAIL at 201000 ps: irq 0, clocks 000, de xxx, pa_data 0000, pb_data 0000, pc_data 0000
    X CHECK FAIL: 25 unknown samples
    reset-x: FAIL: a control output of the RTL is unknown after reset

Reset X, netlist with panel B's DE register on ``RESET_B`` tied high, exit 1::

    FAIL at 209000 ps: irq 0, clocks 000, de 0x0, pa_data 0000, pb_data 0000, pc_data 0000
    X CHECK FAIL: 25 unknown samples
    reset-x: FAIL: a control output of the netlist is unknown after reset

Current density, a small current file with real segments of the placed grid,
one VSS Metal1 rail segment raised to 0.4 mA and one segment where the net has
no metal, exit 1::

    FAIL: VDD Metal3-Metal3 at 1000.000 1000.000: no VDD shape on Metal3 holds this segment, so it can't be judged
    FAIL: VSS Metal1-Metal1 at 2215.000 1912.680: 0.4 mA on Metal1 over 0.2464 mA (56% of the limit)
    current-density: 2 failures

The same file with the rail at 0.1 mA passes (40.6% of the 56% limit).

Spare distance, group ``spare_2_2`` moved onto ``spare_1_1``, exit 1::

    40561 cells, farthest 282.0 um from a spare group (_70783_), limit 250 um
    spare-distance: 267 failures

Decap share, every decap removed from the south-west tile, exit 1::

    FAIL: decap is 7.34% of the standard-cell area, below 8%
    FAIL: no decap in the tile at 360 363 um
    decap-share: 2 failures

Not yet checked
---------------

- Current density has seen only the synthetic file and one ``analyze_power_grid``
  run on the placed grid at the cells' leakage, which every segment of VDD
  matched to a shape (worst 27% of the limit, TopMetal1). The real check needs
  the current files of a whole sign-off run on ``6_final.odb``. On that
  scratch run VSS stopped with ``PSM-0069`` at an unconnected Metal1 rail
  (1298.4, 1776.4) um in ``3_place.odb``.
- The netlist checks ran on the placed netlist, which has no clock tree yet.
  They run again on ``6_final.odb`` once it exists.
