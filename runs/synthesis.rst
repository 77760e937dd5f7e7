First synthesis of the real RTL
===============================

The first complete RTL (RTL commit e9c6238) was synthesised flat with yosys
through the flow, with the slang front end, the area ABC script
(``ABC_AREA = 1``), the pads and SRAMs as black boxes and the pad cells on the
dont-use list. The netlist maps against the slow corner (1.08 V, 125 C).

Command::

    make synth

Result, from ``reports/.../synth_stat.txt`` of that run:

============== ======= ============
kind            cells   area (um2)
============== ======= ============
logic           25,458      236,380
inverters        4,202       23,540
flip-flops       4,734      231,913
clock gates         31          956
tie cells            2           15
buffers         10,409       86,240
SRAM macros         12      956,630
pads                98    1,411,200
total           44,946    2,947,236
============== ======= ============

Without the 10,409 buffers that ABC leaves (``REMOVE_ABC_BUFFERS`` strips
them at the floorplan), the core holds about 34,400 standard cells of
about 492,800 um2. That is 7% over the plan's 32,000 cells before scan,
spares and repair. Flip-flops are 14% of the cells and 47% of the logic area.
Every flop has a reset pin, so scan turns 4,734 plain flops into
``sg13g2_sdfrbpq_1`` and adds about 15% to the flop area.

The next RTL revisions moved the count by under 1% (4,711 flops at RTL
commit 8ab9c54).
