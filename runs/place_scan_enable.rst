First placement of the real RTL: scan enable and scan inputs
============================================================

Run ``base`` at flow commit 0964d7c, RTL commit 8ab9c54, stopped after
global placement and repair_design (``3_4_place_resized.odb``). The timing
below was read at the slow corner with placement parasitics, the flow SDC and
then each mode's SDC on top. Ideal clocks.

Scan enable on the wrong net
----------------------------

The stitch script took the scan enable from the clock gates' test enable.
The RTL opens the settings and MBIST clock gates during reset, so that enable
is ``scan_en | !rst_n`` merged into an ``a22oi``, not ``test_mode & pa_de``.
Every SCE pin went onto it, so in func the scan multiplexers were not held
and the falling-edge port clock flops missed by 2.8 ns::

    u_core.g_port[0].u_port_out.port_clk$_DFF_NN0_/SCE   3.578   6.413   -2.835 (VIOLATED)

Synthesis leaves no net that carries only the scan enable. The stitch
script now builds it with one ``sg13g2_and2_1`` (``scan_enable_and``) from the
test_mode and pa_de pad inputs and leaves the clock gates' enables as the RTL
has them.

Scan inputs through the panel A pads
------------------------------------

``set_load 10.0 [all_outputs]`` also loads the inout pa_de and pa_data pads,
so the driving buffer's edge into 10 pF takes 10 ns and the pad's input cell
another 10.3 ns::

    4.000    4.000 v input external delay
   10.017   14.017 v pa_de (inout)
   10.303   24.320 v u_pad_n_pa_de/p2c (sg13g2_IOPadInOut16mA)

In func the SCD pins keep their setup check whatever SCE holds, so the first
flop of every chain (a falling-edge flop) reads -16.6 to -21.6 ns from its
scan input. These are constraint questions for the flow and mode SDCs (the
input transition of the inout pads, and no SCD check in func and mbist); the
flow's own setup repair chases them until they are settled.

Functional paths
----------------

With the SCD pins left out of the report, func and mbist at the slow corner:

=========================== ========== =====================================
group                        WNS (ns)   worst endpoint
=========================== ========== =====================================
clk (SCE, wrong net)          -2.835    port_clk falling-edge flops
pa_clk (port budget)          -0.679    pa_data[11]
pb_clk (port budget)          -0.160    pb_data[9]
pc_clk (port budget)          +0.221    pc_data[5]
link_clk                      +3.836    link_rx.fall_data[0]/D
hold, fast corner             -0.173    (func), +0.127 (mbist)
=========================== ========== =====================================

The core clock's register paths met timing before any setup repair. The
port misses are on ideal clocks before the tree, which the tree-based
repair after clock tree synthesis is meant to settle.
