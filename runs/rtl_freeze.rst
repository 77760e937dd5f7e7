RTL freeze
==========

The RTL is frozen at commit 3b2b079, the last commit that touches ``rtl/``. From here on an RTL
change needs a reason from a report, a review or a failing test, and is recorded here.

At the freeze the bench passes all ten runs, coverage is 98.1% of lines and 97.2% of branches,
the mutant check catches 27 of 30 and 17 of 20 (``mutants.rst``), the four-state reset check
passes on the RTL, and the flow reaches global routing with no overflow and setup within 0.03 ns
of the period (``runs/README.rst``). No report after that point has called for an RTL change.

Outline
-------

The outline is the larger of the two squares below.

Pad ring. The west and south edges carry 25 pads each: 22 signal pads plus VDD, VSS and one I/O
supply pad. Each pad is 80 um wide, and a 5 um I/O filler stands on each side of every supply pad
that meets another pad, so the longest edge is 2,030 um between the corners (``flow/die.tcl``,
messages FLW-0910). With 180 um corner cells and the 140 um bond-pad and seal-ring offset on
both sides::

    die  = 2,030 + 2 x (180 + 140)        = 2,670 um
    core = 2,670 - 2 x (140 + 180 + 40)   = 1,950 um   (40 um for the core ring and its clearance)

Utilisation. First synthesis gives about 492,800 um2 of standard cells without the buffers that
ABC leaves (``synthesis.rst``), and the twelve macros take 12 x 416.64 x 191.34 = 956,630 um2.
At 53% starting utilisation, with the north-east keep-out (one fifth of the edge, 4% of the core)
left out of the usable area::

    core = sqrt((492,800 + 956,630) / 0.53 / 0.96) = 1,688 um

The pad ring sets the outline: a square die of 2,670 um with a core of 1,950 um from
(360, 360) to (2,310, 2,310) um. The keep-out is the core's north-east square of 390 um.
At global placement the core is 40.3% used (cells, taps and macros over the core area).

The die-area limit of 7,128,900 um2 that joined the limits after the freeze is this outline
(2,670 x 2,670 um). The pad change below keeps the pad count and widths, so the outline stands.

Changes after the freeze
------------------------

Panel A on output pads (commit efd5c5b). The whole sign-off run of run base at flow 2f196c0
(``eco_signoff.rst``) left the electrical check open on the panel A pads alone::

    OPEN  electrical   25 of 37 items passed, 540 s
            fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_pad_n_pa_data_0/pad 1.029e+04 fF (at most 1e+04), ...

The twelve failing items are the capacitance items of the four modes at the three corners, each
for the same 18 pins. The panel A pads were sg13g2_IOPadInOut16mA so that they could take the
scan inputs and the scan enable in test mode. The kit tables its bidirectional pads only up to
10 pF, and the 10 pF board load plus the pad's own 0.27 pF input pin lies outside. Its output
pads are tabled further (sg13g2_IOPadOut16mA to 15 pF, index_2 of the pad pin's tables in the
slow-corner pad Liberty), so the cause is the choice of a bidirectional pad for a 10 pF output.

The change, in ``rtl/dhub.sv``, ``rtl/dhub_core.sv`` and ``rtl/test_ctrl.sv``:

- the 18 panel A pads are sg13g2_IOPadOut16mA, as on panels B and C, and the core's
  ``pa_output_enable`` is gone;
- the scan enable pin of test control is the ``link_ctl`` pad input, and the chains' inputs are
  the ``link_data`` pad inputs (input pads on the west edge); the scan enable is still
  ``test_mode`` AND that pin;
- the scan outputs stay on ``pc_data[15:0]``.

The constraints, the scan stitching, the scan checks, the floorplan check and the documents
follow (design review DR-17, and DR-18 to DR-28 for the review of the changed test access). The
bench's test-mode check now expects every panel pad to drive in test mode.
