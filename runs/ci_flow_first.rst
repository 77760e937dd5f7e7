First ci-flow runs on the real RTL
==================================

``make ci-flow`` runs the flow through global placement and then
``flow/ci_check.tcl``, which reads the flow SDC again (any warning fails),
runs ``check_setup -verbose``, checks every SRAM for a fixed, legal place and
R0 or MX, every pad for a fixed place, every supply pin for a supply net, and
runs ``check_power_grid`` on VDD and VSS.

The first run failed with 7,561 items, all real:

- Nine of the twelve SRAMs were off the placement grid. The 40 um column
  gap is not a whole number of 0.48 um sites, and the 50 um channel plus the
  191.34 um macro height is not a whole number of 3.78 um rows::

      FAIL: u_core.g_panel\[0\].u_panel.u_bank.g_macro\[1\].u_wrap.u_macro is off the placement grid

  The macro script now rounds the column gap up to 40.32 um and the row
  step up to 245.70 um (a 54.36 um channel).
- The spare cells, the scan enable gate and the placer's buffers had no
  supply nets, because nothing ran ``global_connect`` after they were made.
  It now runs at the end of the global placement hook, and the spare gates
  get dont_touch only after it, since ``global_connect`` skips dont_touch
  cells.
- One VSS Metal1 rail in the 40 um gap between banks A and B, just below the
  keep-out, had no TopMetal1 strap::

      [WARNING PSM-0038] Unconnected shape on net VSS at (1297.920um, 1920.020um) - (1333.440um, 1920.460um), layer: Metal1.
      [ERROR PSM-0069] Check connectivity failed on VSS.

  The gap is now blocked and free of rows up to the keep-out.

The third run (flow commit after these fixes) ends with 6 failures::

    FAIL: check_setup: Warning: There are 72 unclocked register/latch pins.
    FAIL: check_setup: Warning: There are 455 register/latch pins with multiple clocks.
    FAIL: check_setup: Warning: There are 4 output ports missing set_output_delay.
    FAIL: check_setup: Warning: There are 3 unconstrained endpoints.
    FAIL: check_setup: Warning: There are 2 input ports missing set_input_delay.
    FAIL: power grid of VSS: PSM-0069

The 72 unclocked pins are the spare flops' clock pins, tied low by design;
the check must learn to pass them. The multiple clocks come from the test
clock multiplexers with test_mode free, and the missing port delays and
unconstrained endpoints are for the flow SDC. The VSS rail piece at
(1297.9, 1920.0) um, in the gap between banks A and B at the keep-out's
lower edge, is still unconnected and open.
