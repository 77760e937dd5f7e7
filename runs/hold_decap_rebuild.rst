Hold by corner, decap for density, and the rebuild of run base
==============================================================

Sign-off's timing groups of run func
------------------------------------

Run func (flow cf12e28, routed, not signed off in the last session) was
read by ``signoff run signoff/dhub.toml -D variant=func --only
slack,clocks,electrical``. Its MBIST compare paths and the MISO reset removal
now pass, and func setup at the slow corner is +0.196 ns:

=============================== ============================================ =========
item                            worst                                        limit
=============================== ============================================ =========
hold/func/fast                  -0.050 ns, writer to bank B A_ADDR[2]        0
hold/shift/slow                 -0.0044 ns, reg_file to spi_slave SCD        0
setup/capture/slow              -1.496 ns, port hold register to port_data   0
port_skew/func/slow, link_clk   0.686 ns, fall_data[5]                       0.6 ns
slew/func/typ (clock pins)      217 ps, bank A read register                 150 ps
port_skew/shift/slow, clk       1.340 ns, port_clk of port A                 1.2 ns
slew/func/slow                  31 pins, SRAM A_DIN[31] 1.311 ns             0.595 ns
capacitance/func/slow           18 SRAM A_DOUT pins (105 fF), 18 pad pins    64 fF, 10 pF
=============================== ============================================ =========

The capture miss comes from chains of up to twelve delay cells on the port
data paths. At the fast corner each mode alone finds 1.8 to 2.7 ns of hold
slack on those paths, so no mode needs them. They come from hold repair with
both corners loaded: a divided clock (the panel clocks) then carries the slow
corner's latency up to its divider at the fast corner as well.

Hold repair by corner
---------------------

Repairing hold at the fast corner alone (variant holdtest) put delay cells on
the fill loop's integrator path and took func setup at the slow corner from
-0.025 ns to -0.757 ns, because that session cannot see slow setup. The same
happened with both corners loaded, because in func the timer keeps the SCD
hold check although SE is held low. Hops between distant registers miss it by
up to 2.1 ns, and the repair delays the previous register's output, which
the functional path shares. The flow now:

- leaves hold from clk to SCD out of func, mbist and capture (SE is held low
  there, proved by ``scripts/check_scan_enable.tcl``); shift keeps it. The
  sdc, constrained and exceptions checks pass with it on run func. Hold inside
  the panel clocks stays checked, since a wider exception left no hold path in
  pa_pclk and failed the exceptions check as a blanket.
- repairs hold after the tree in three sessions: func with both corners but
  the panel clocks left out (226 cells in the rebuild), the panel clocks at
  the fast corner alone (120), and shift with both corners (521).
- repairs setup only after global route, and hold again after routing in the
  ECO stage, one mode and one corner a session.

With these, holdtest's func setup at the slow corner after the tree is back
to -0.025 ns (an SRAM read path), with hold at +0.043 ns.

Density and rail current
------------------------

Decap now takes every row gap that holds one (144,330 cells, 246% of the
standard-cell area) and fill cells of 8, 4, 2 and 1 sites take the rest, which
adds Activ and GatPoly in the core. The GDS script adds one Activ and GatPoly
tile on a 5 um pitch outside every instance (pad ring, keep-out and macro
channels) and Metal2 fill in every free gap, and the flow's density step
places denser Metal2 fill. On a trial GDS of the decap rebuild (its merged GDS
with the new density-step fill swapped in, then ``flow/gds_merge.py``), the
kit's density deck gives no marker:

========= ================ ==================
layer     run base         trial of the rebuild
========= ================ ==================
Activ     30.77%           39.78%
GatPoly   12.77%           18.76%
Metal1    40.90%           39.30%
Metal2    32.40%           46.68%
========= ================ ==================

The lowest 800 um window is 35.0% Activ and 34.2% Metal2. The kit's fill
tables (activfiller, gatpolyfiller, metalnfiller, metal1, metaln) pass on
the whole trial chip. The maximal deck ran on four clips only. The keep-out
now holds Activ and GatPoly fill as it already held metal fill. The GDS script
takes 73 s. The first rebuild's GDS stage ran an earlier draft of the script
for over two hours and was stopped.

TopMetal1 straps are now 40 um apart instead of 60 um, since the Metal1 rails
are fed only there and one rail beside a via stack carried 120% of the current
bound. Signals stay below TopMetal2, where the router had held a clock's
double-width rule 4.12 um from an 8 um strap (TM2.bR needs 5 um).

Clock balancing on variant clocks
---------------------------------

Variant clocks takes run func's placement through the clock tree with
``flow/clock_balance.tcl`` (as committed in 810ac02), routes it, and was read
by ``signoff run signoff/dhub.toml -D variant=clocks --only clocks``. Every
clock item passes there; the one failing item is the stale pending row:

=================================== =========== ===========
item                                run func    clocks
=================================== =========== ===========
link_clk port skew, slow            0.686 ns    0.348 ns
clock-pin slew, typical             217 ps      71 ps
shift port skew, slow               1.340 ns    0.692 ns
capture port skew, slow             0.441 ns    0.287 ns
=================================== =========== ===========

The link falling-edge registers were late because the link_clk pad passes a
falling edge about 0.7 ns after a rising one at the slow corner. The slew came
from single registers left on branch nets up to 1,160 um from their buffer.
The forwarded clocks now come up to 2 ns earlier against their data (pa_clk
output setup slack 4.060 to 1.817 ns, still met), and routed hold at the slow
corner read -0.085 ns at an SRAM input of bank B on that variant, which the
ECO stage was not run to repair. Sign-off's slack check did not run on it.

Rebuild state
-------------

``make route`` from the floorplan (flow fb2ce41, with the clock balancing as
it stood before 810ac02) placed, built the tree, routed globally without
overflow, and routed in detail with no violation and no antenna violation::

    [INFO FLW-0980] Inserted 143902 decap cells, 244.5% of the standard-cell area.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The route stage took 92 minutes, 24 of them in the first detailed route and
most of the rest in five antenna rounds, against 14 minutes for the route of
run func without the decap cells. The ECO stage, the final stage, the GDS and
the sign-off run of this database did not run, so none of the fixes above is
signed off yet.
