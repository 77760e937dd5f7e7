Run base: placement to global route
===================================

Run ``base``, flow commits 7f72b93 to 1e26d2e, RTL commit 3b2b079,
constraints commit 78bf2bd, ``NUM_CORES=8``. Each stage is a make target
(``make place``, ``make cts``, ``make global-route``) and saves its database.
Timing below was read by ``make timing`` (one openroad session per mode with
only that corner's Liberty, the flow SDC and then the mode's SDC), never from
the flow's own repair log, which reads the flow SDC with test_mode free.

Placement
---------

The place stage repairs setup and then hold on the legal placement at the
slow and fast corners (``flow/place_repair.tcl``), with ideal clocks. The
first read of func at the slow corner missed by 1.73 ns on one path, a scan
hop from a link_clk register into the panel C port register::

    Startpoint: u_core.u_link_rx.rise_data[7]$_DFF_PN0_ (... clocked by link_clk)
    Endpoint: u_core.g_port[2].u_port_out.port_data[0]$_DFF_PN0_ (... clocked by pc_pclk)
    11081.025   data arrival time
    -1.731   slack (VIOLATED)

The SCD pin keeps its setup and hold checks in func, and link_clk to
pc_pclk is no declared crossing, so the hop is timed as a synchronous path
at the two clocks' common multiple. After clock tree synthesis the same hop
missed hold by 3.06 ns. The stitcher now puts a core clock register last in
front of every port register, and the path is gone.

Clock tree
----------

The SRAM clock pins leave the clock before the tree is built
(``flow/cts_pre.tcl``), and each gets a buffer of its own afterwards, driven
from the net above the leaf buffer of one of its read registers
(``flow/cts_post.tcl``)::

    [INFO FLW-0990] 12 SRAM clock pins taken off the clock for the tree.
    [INFO FLW-0993] u_core.g_panel\[0\].u_panel.u_bank.g_macro\[0\].u_wrap.u_macro clocked beside
      u_core.g_panel\[0\].u_panel.u_bank.g_macro\[0\].u_wrap.rdata\[16\]$_DFF_PN0_ from clknet_7_81_0_core_clk_regs.

The tree has a fanout of at most 8 (``CTS_CLUSTER_SIZE = 8``,
``CTS_BUF_DISTANCE = 100``). Latencies in func at the slow corner:

==================================== ============ ===========
clock                                latency (ns) spread (ns)
==================================== ============ ===========
clk, registers                       2.40 to 4.26 1.86
clk, falling edge (forwarded clocks) 3.21 to 4.08 0.87
link_clk                             1.21 to 1.42 0.21
pa_pclk port registers               4.68 to 5.24 0.56
pb_pclk port registers               4.51 to 5.06 0.55
pc_pclk port registers               4.90 to 5.50 0.60
==================================== ============ ===========

The spread on clk is large: the spare flops far from the root are the
latest sinks (4.26 ns) and the register file the earliest. It costs
0.43 ns on the worst path at global route. The port registers of one panel
spread by 0.55 to 0.60 ns.

Global route
------------

2232 antenna diodes go beside the SRAM inputs and the gates the SRAMs drive
before routing. Global routing ends without overflow, and antenna repair
ends clean::

    Total          3111285        337911           10.86%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

Results
-------

==================== ========= ========= ========== ==========
stage                setup WNS setup TNS hold, slow hold, fast
==================== ========= ========= ========== ==========
place (ideal clocks) +0.053    0         +0.093
clock tree           +0.203    0         -1.114     -0.660
global route         -0.029    -0.029    -0.939     -0.509
==================== ========= ========= ========== ==========

Times are in ns. func and mbist give the same worst figures. The placed
target (no worse than -0.43 ns) is met in both modes.

The worst setup path at global route is the panel A phase accumulator's
carry, a ripple of 26 nand3 and nand2 stages, 7.3 ns of logic in an 8.51 ns
cycle, with a launch clock 0.43 ns later than the capture clock::

    Startpoint: u_core.g_panel[0].u_panel.u_phase.phase[1]$_DFFE_PN0P_
    Endpoint: u_core.g_panel[0].u_panel.u_phase.tick$_DFFE_PN0P_
      3.453    3.453   clock network delay (propagated)
     11.215   data arrival time
      3.018   11.528   clock network delay (propagated)
     -0.029   slack (VIOLATED)

The only hold miss in both corners is the removal check of the MISO
register's reset from spi_cs_n::

    Startpoint: spi_cs_n (input port clocked by spi_sclk)
    Endpoint: u_core.u_spi_slave.miso$_DFF_NN0_ (removal check against rising-edge clock spi_sclk')
     52.803   data required time
    -51.715   data arrival time
     -1.088   slack (VIOLATED)

The flow SDC gives spi_cs_n a minimum input delay of 0 against the falling
sclk edge, the same edge that clocks the MISO register, through a 2.9 ns
SPI tree. In mode 0 chip select changes only while sclk is idle, so this is
a constraint question, not a repair.

What was not checked
--------------------

- shift and capture timing, which sign-off reads.
- The flow's own repair reads the flow SDC with test_mode free, where
  spi_miso misses by 21.6 ns and the panel outputs by up to 5.3 ns of hold.
  Both come from the core clock reaching the SPI and port registers through
  the test clock multiplexers. The repair adds hold buffers on those outputs
  in every stage (1393 after the tree, 277 more at global route) and cannot
  finish them.
