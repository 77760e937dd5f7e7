Floorplan check on a broken copy
================================

The floorplan check must fail on a bad layout. A scratch copy of the
floorplan database (``build/flow/scratch/broken_macro.odb``, not kept) had its
first bank A macro set to R90 and moved to (2000, 2000) um, which is inside
the north-east keep-out. The check was run on it and on the unchanged
floorplan::

    make check-floorplan CHECK_ODB=$PWD/build/flow/scratch/broken_macro.odb
    make check-floorplan CHECK_ODB=$PWD/build/flow/results/ihp-sg13g2/dhub/base/2_floorplan.odb

Broken copy, exit status 2::

    FAIL: u_core.g_panel\[0\].u_panel.u_bank.g_macro\[0\].u_wrap.u_macro lies in the keep-out
    FAIL: u_core.g_panel\[0\].u_panel.u_bank.g_macro\[0\].u_wrap.u_macro is placed R90, not R0 or MX
    check-floorplan: 2 failures

Unchanged floorplan, exit status 0::

    Utilisation 40.3% (cells 573722 um2, SRAMs 956639 um2, core 3795598 um2)
    Edge west: 25 pads, 2 core supply pads
    Edge north: 24 pads, 3 core supply pads
    check-floorplan: all checks passed

Scan chains and spare distance are judged only once they exist (after
global placement), so the floorplan database reports them as not yet
stitched and not yet placed.
