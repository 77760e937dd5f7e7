=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pad
counts against the floorplan, budgets across boundaries and corners, clock and power plans, and the
design's own hazards. A second review did the same for the link, port and framelock rules, and the
reference model's skew run showed DR-16. The first whole sign-off run showed DR-17. Its fix changes
the test access, and a change of the architecture gets the same review as the plan. Each fault below
was shown with its failing case, and the specification carries its fix. Bench runs are named by
their ``+test=`` argument of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one macro per line, a source 3 lines ahead has its four slots full when the lagging
       source's line k lands. Its line k+4 then overwrites slot k while that line is still on display.
       The writer can't stall, so a line tears or is lost.
     - high
     - Each bank is one ring of LINES x 512 words. Lines are placed by line number, words are freed
       as they are read, and the space check drops a line that does not fit (at most 2,035 of 2,048
       words at 3 lines of skew with 800 pixels).
     - ``test=skew3`` (3 lines, A and C leading), ``test=skew_beyond``, model skew run at LINES = 4
       and 3
   * - DR-2
     - One fixed fill setpoint for three panels that are 3 lines apart leaves at most one panel at
       zero error. The others wind up or settle off-rate, and the bank overflows or underruns every
       frame.
     - high
     - The loop regulates against a reference sampled at the first good output line after each
       shared vsync, so each panel settles at its own skew. After lock ``|fill - ref|`` stays within one
       line (WPL words) on the samples taken while the loop regulates.
     - ``test=skew3`` (fill band), ``test=loop``, model skew run (band)
   * - DR-3
     - An SPI reset released by a synchroniser on ``spi_sclk``, which only runs inside a frame, samples
       the first bits of the first frame in reset. The first access is lost or decoded shifted.
     - high
     - SPI frame logic in reset while ``rst_n`` is low or ``spi_cs_n`` is high. The request toggle and
       its data are outside that reset.
     - ``test=spi``, ``test=reset_min``
   * - DR-4
     - A forwarded clock from the falling edge of ``pclk`` leaves a 1.51 ns window, which becomes
       -0.23 ns on port C after uncertainty, pad OCV and the scan-out mux.
     - high
     - Forwarded clock from a falling-edge ``clk`` register (12.765 ns after launch). Scan-out
       selection ahead of the port register's D. Port registers at their pads on a balanced tree.
     - sign-off timing func/mbist
   * - DR-5
     - A bank turned to face west puts the macros' Metal4 supply stripes parallel to the Metal5 straps,
       and a coarse strap pitch misses the 38.8 um ``VDD!`` band.
     - medium
     - Macros R0 or MX only. The Metal5 pitch crosses the band and every stripe, and the floorplan
       script checks vias on every macro supply stripe.
     - placed-design floorplan check, sign-off timing func/mbist (IR at the macros)
   * - DR-6
     - VC, line number and length steer writes before any check. A flipped VC bit writes into the
       wrong bank, a ``link_ctl`` glitch makes a phantom header, and a link reset or a stopped
       ``link_clk`` leaves lines open or joined.
     - high
     - Header check bits checked before any write. Bad headers and framing errors drop the packet
       until an idle entry. Lines are tagged by line number, LINK_RESET aborts open lines, and a
       writer stops at WPL words.
     - ``test=link_errors``, ``test=resets``
   * - DR-7
     - The 12-bit fill never reaches the 16-bit saturation, a link outage ramps the integrator for a
       frame, and a start-up error wraps the 32-bit increment.
     - medium
     - Integrator and increment clamped, never wrapped. The error is an exact 13-bit difference of
       fill and reference, both within 0 to 2,048. Integrator held during underrun and link reset,
       loop frozen until the first good line after a vsync.
     - ``fill_loop`` assertions in every bench run (update exactly 5 cycles after its sample,
       increment within INC_MIN..INC_MAX, integrator within +/-I_LIMIT), ``test=loop``, loop vectors
   * - DR-8
     - MBIST started during traffic takes all macros for 5,120 cycles. Lines received meanwhile are
       committed but never written, and the ports show march data.
     - medium
     - MBIST starts only with LINK_RESET and all PANEL_RESET bits set, else REFUSED and an interrupt.
     - ``test=mbist``
   * - DR-9
     - A current-density check at 70% on the workload's currents passes a segment that exceeds 70% at
       1.25 times the power.
     - medium
     - Limit of 56% at the workload's current, on wires and cuts.
     - current-density script
   * - DR-10
     - DE held high through the active line while pixels come only on ticks makes a bridge take a
       pixel on every panel clock, so lines get repeated pixels.
     - high
     - Fixed. DE is a pixel valid per panel clock, high once per tick. Bridges count valid pixels.
     - ``test=second_review``, ``test=workload``
   * - DR-11
     - Pairing each falling-edge capture with the rising-edge capture before it splits every word
       pair, so the header is read from two entries.
     - high
     - Fixed. A packet starts with a word launched on a rising edge, and the falling-edge capture is
       paired with the next rising-edge capture.
     - ``test=workload``, ``test=link_errors``
   * - DR-12
     - Through the source's vertical blanking no lines arrive while the reader drains the last ones,
       so the fill falls and the loop pulls the panel rate every frame.
     - medium
     - Fixed. The loop freezes from the commit of the source's last line until the first good line
       after the next vsync.
     - ``test=loop``, ``test=skew3`` (fill band)
   * - DR-13
     - One panel without a source, or a lost first line, means its frame start never comes, and vsync
       stops for all panels.
     - high
     - Fixed. The round's set is the live panels. A started panel's header-valid line with number
       LINES or above, accepted or dropped, fires vsync and flags the missing panels. After a reset
       a panel's first frame start counts only from line 0.
     - ``test=skew_beyond``, ``test=second_review``, ``test=resets`` (panels released mid-frame)
   * - DR-14
     - With line n placed at n x WPL in every frame, positions jump back at each frame boundary, and
       the space check sees the leader's new lines as overwriting the lines still on display.
     - high
     - Fixed. ``frame_base`` advances by V_ACTIVE x WPL per frame (12-bit positions), so positions run
       on.
     - ``test=skew3``, ``test=workload``
   * - DR-15
     - Vertical blank lines placed after vsync delay the first read while the leading source keeps
       writing, so the leader needs V_BLANK more lines of ring.
     - high
     - Fixed. One blank line after vsync, not zero, and all other blanking follows the last active
       line. The leader then needs at most 2,035 of 2,048 words at 3 lines of skew with 800 pixels,
       and a line-0 start at the first tick would make the panel that completes the round show every
       line black (DR-16).
     - ``test=skew3``, model skew run
   * - DR-16
     - With line 0 at the first tick after vsync, the panel whose frame start completes the round
       checks its line 0 one packet time (8.06 us) before that line commits. At equal line rates
       every later line is late too, so that panel shows black lines, even at zero skew.
     - high
     - Fixed. The timing generator counts one blank line (H_ACTIVE + H_BLANK ticks) after vsync, so
       line 0 commits before it is checked. The model shows every line at 0 to 3 lines of skew at
       LINES = 4.
     - model skew run, ``test=skew3``
   * - DR-17
     - The panel A pads were sg13g2_IOPadInOut16mA, so that they could take the scan inputs and the
       scan enable in test mode. The kit tables every bidirectional pad only up to 10 pF of total
       load. The 10 pF board load plus the pad's own 0.27 pF pin gives 10.29 pF on all 18 pads,
       outside the tables in every mode and corner.
     - high
     - Fixed. Every panel pad is sg13g2_IOPadOut16mA, tabled to 15 pF. The scan inputs move to
       ``link_data[15:0]`` and the scan enable to ``link_ctl`` (input pads on the west edge), still
       gated by ``test_mode``. The scan outputs stay on ``pc_data[15:0]``.
     - sign-off electrical check with no pad outside its tables, scan shift simulation through all
       16 chains on the final netlist (both make signoff at the commit that lands this change),
       placed-design floorplan check (pad cells), review of the changed test access

Review of the changed test access
=================================

The test access and pad ring of DR-17 were reviewed against the requirements and the changed
specification alone, by working cases through them. No fault was found in the pad counts per edge
and the supply pads, shift setup and hold at a falling-edge chain head, the scan outputs against
the 36 ns strobe, the scan enable blocked in func and mbist, the resets in test mode, the link
receiver during shift, ``link_ctl`` in capture, panel A driving in test mode, MBIST access and run
time, or the 25 MHz shift clock. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - ID
     - failing case
     - severity
     - disposition
     - covered by
   * - DR-18
     - The 10 pF panel load lies above the Liberty max_capacitance of every output pad. For
       sg13g2_IOPadOut16mA the limit is 2.095 pF at the slow corner, 4.213 pF at the typical and
       6.496 pF at the fast one. At 10 pF its slow output transition is 3.75 ns rising, against
       the library's default_max_transition of 1.2 ns.
     - high
     - Not a design fault. The kit's output pads carry capacitance and transition limits below any
       board load, while their delay tables reach 10 to 30 pF. Sign-off therefore holds the listed
       output pad pins to the range of their delay tables instead of the Liberty limits, with the
       reason written in its configuration. That is the measure of DR-17 (load inside the tables),
       and the specification now states it.
     - sign-off electrical check (make signoff at the commit that lands this change)
   * - DR-19
     - The requirements ask for scan chains muxed onto panel pins, but the scan inputs and the scan
       enable now come in on the link pads.
     - high
     - Accepted as a deliberate departure. The scan outputs stay on the panel C pins
       (``pc_data``). The scan inputs and the scan enable use input pads, because an input on a
       panel pin needs a bidirectional pad (DR-17). The specification records the departure in its
       section Scan.
     - scan shift simulation through all 16 chains on the final netlist
   * - DR-20
     - The switching of the scan enable is timed in no sign-off mode, because shift and capture hold
       it by case analysis. Its tree reaches every SCE pin and every clock-gate enable pin, and an
       enable that arrives late at some of them shifts and captures in the same cycle.
     - medium
     - The specification states the tester protocol. ``link_ctl`` changes 2.0 to 4.0 ns after a
       ``clk`` edge of the 40 ns shift cycle, and at least one whole shift cycle passes between a
       change of the scan enable and the next capture pulse or shift edge. The flow's constraints
       bound every path from ``link_ctl`` to the SCE and clock-gate enable pins by the 20 ns half
       shift cycle, so placement, clock tree and routing repair hold the tree to it. Sign-off does
       not check that bound, and this stays open.
     - flow constraints and the flow's timing reports
   * - DR-21
     - In capture the falling-edge link capture registers sample ``link_data`` half a capture period
       (4.255 ns) after the ``clk`` edge, while the tester drives it 2.0 to 4.0 ns after that edge.
     - medium
     - Budgeted. Sign-off times the link inputs in shift and capture against ``clk`` with the
       tester's window of 2.0 to 4.0 ns, and this path is the worst of the capture mode. In run base,
       before this change, it had +0.112 ns at the slow corner, in run close2 +0.051 ns and in run
       close3, the signed-off run, +0.050 ns. In run close an ECO buffer behind antenna diodes left
       it at -0.577 ns.
     - sign-off setup in capture mode
   * - DR-22
     - Pads ``pa_data[13]`` to ``pa_data[15]`` and ``pb_data[13]`` to ``pb_data[15]`` face the
       north-east keep-out, so their port registers can't stand in the 100 um band at their pads.
     - low
     - Accepted. These registers stand beside the keep-out, and sign-off judges the port budgets at
       every corner.
     - sign-off port budgets
   * - DR-23
     - No simultaneous switching budget covers the 54 panel outputs switching at 16 mA on four IOVDD
       and four IOVSS pads.
     - low
     - Open, not checked. The kit gives no package or pad ring resistance data to derive one from.
       The integration notes list it as a known limit.
     - none
   * - DR-24
     - ``test_mode`` is a bare strap on a pad without a pull. Left floating, it lets ``link_ctl``,
       which is high for most link cycles, assert the scan enable, and it switches the test clock
       muxes and the reset bypass.
     - low
     - The specification and the integration notes require ``test_mode`` tied low on the board in
       functional use. It may change only while ``rst_n`` is low, and a reset must follow.
     - board requirement, not checked on the chip
   * - DR-25
     - A chain head far from its ``link_data`` pad loads the pad's core-side output, which also
       feeds the link capture registers.
     - low
     - The flow buffers that branch in its slew and load repair, and sign-off's electrical check
       holds the pad's ``p2c`` pin to its limits.
     - sign-off electrical check
   * - DR-26
     - The board loads of ``irq`` and ``spi_miso`` are not stated.
     - low
     - The constraints load ``irq`` with 10 pF and ``spi_miso`` with 9.5 pF, and both pads are among
       the output pad pins that sign-off holds to their tables. Every tristate pad of the kit is
       tabled to 10 pF in total and sg13g2_IOPadTriOut4mA adds its own 0.17 pF pin, so at 10 pF
       ``spi_miso`` read 10.17 pF (run preeco). The specification now states at most 9.5 pF of
       MISO board load, since the requirements give 10 pF for the panel outputs alone.
     - sign-off electrical check
   * - DR-27
     - The rise and fall delays of the ``clk`` pad differ (0.13 to 0.37 ns against 0.68 to 2.39 ns),
       which moves the falling-edge registers against the rising-edge ones.
     - low
     - Timing uses the pad's own rise and fall arcs, driven by the board driver of the constraints
       (sg13g2_buf_4), at every corner. Sign-off judges the budgets of the forwarded clocks.
     - sign-off port budgets
   * - DR-28
     - The section Scan contradicted itself. Falling-edge flops were to end their own chain while
       every chain ends at a ``pc_data`` port register, and the scan-out selection was to sit ahead
       of the port register's D input or the chain was to end at that register.
     - low
     - Fixed. The section describes the structure as built. Every chain ends at the port register
       of ``pc_data[k]``, and its falling-edge flops come first, so no lockup latch is needed.
     - stitching report of the final netlist, scan shift simulation through all 16 chains

Review of release 1.1
=====================

Release 1.1 defines the settings write to a running panel and is built as a metal-only change of
release 1.0's final layout. Its plan was reviewed before any work, and the five faults found there
(ECO-1 to ECO-5 of the plan's review) are DR-29 to DR-33 below. The change as built was then
reviewed once more, from the patch, the mapping onto spare cells, the routing scripts and the
sign-off configuration, by working cases through them. That review traced the added logic cone by
cone in release 1.0's netlist, the inverted storage of the reset-to-1 CONTROL flops included, and
found no fault in the function. Its findings are DR-34 to DR-40.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - ID
     - failing case
     - severity
     - disposition
     - covered by
   * - DR-29
     - The router refuses its own wires read back from the database, and release 1.0's ECO stage
       then routes every net again, adds diodes and enlarges gates, so frozen layers and zero cell
       counts cannot hold (ECO-1).
     - high
     - Fixed in the plan and built so, with one departure. Only the changed nets are routed, in a
       scratch design from the patched DEF in which every other net is special wiring, the wiring
       is spliced back, and release 1.0's ECO stage is not used. The plan's branches for nets that
       only gain loads were built and routed clean, but the splice appends a branch as a path of its
       own, and the extraction left it apart from the old tree on one net (partial parasitics at
       sign-off). Every changed net is therefore routed whole.
     - ECO sign-off: frozen (base layers, placement, pins, outline, clock tree, TopMetal1 and
       TopMetal2), goals of no cell added, removed, resized or moved, routing and antenna checks;
       the wiring comparison of every other net with release 1.0's
   * - DR-30
     - The spare check counted a group only while all its inputs were tied. Using whole groups
       leaves cells up to about 282 um from a group, against 250 um (ECO-2).
     - high
     - Fixed. A group counts while it keeps at least one tied flop, nand2, nor2 and inverter, and
       the mapping takes at most one cell of each kind from a group.
     - own spare check on the 1.1 database, seen failing on a copy in which group spare_2_3 has
       lost its last nand2
   * - DR-31
     - Gating each of the 30 settings clock-gate enables takes about ten groups, and gating the
       write decode itself would stop a running panel's counters from clearing (ECO-3).
     - medium
     - Fixed. One gated copy of the write decode per panel drives that panel's ten enables. The
       decode stays ungated for the counter clears.
     - bench run ``refused`` (every settings register of every running panel refused, every counter
       of a running panel cleared); equivalence with the resynthesised patch; mapping table
   * - DR-32
     - The flags' set path can miss hold at the fast corner, since spare flops can be among the tree's
       latest sinks (ECO-4).
     - medium
     - Fixed. Only spare flops whose clock arrives within 60 ps of the write strobe register's are
       taken, and hold is met without a new cell.
     - ECO sign-off hold in every mode at the fast corner; clock arrivals in the ECO record
   * - DR-33
     - Capture times the read-value cone at 8.510 ns, and new read terms add a gate and wire to
       FRAMELOCK_STATUS and ID bits (ECO-5).
     - medium
     - Fixed. The affected bits' slack was read first, and the terms sit at the D end of the cone,
       weighted by that slack in the placement onto spare groups.
     - ECO sign-off setup in capture at the slow corner; before-and-after slack in the ECO record
   * - DR-34
     - All seven loads of the buffered write-decode copy ``net10052`` move to the gated net. Routed
       whole, a net with one pin gets no wire and the splice stops.
     - high
     - Fixed. The routing stage removes the wiring of a net left with its driver alone, and the
       buffer stays in place, driving nothing, since no cell may be removed.
     - the routing stage on the committed mapping; ECO sign-off structure and routing checks
   * - DR-35
     - The splice redid fill on every layer, TopMetal1 and TopMetal2 included, over the whole changed
       region (about 4,450 TopMetal2 fill shapes).
     - high
     - Fixed. Fill is removed and redone on the routing layers Metal2 to Metal5 only.
     - ECO sign-off frozen layers TopMetal1 and TopMetal2
   * - DR-36
     - Long new nets that end on small gates break the antenna rule, and no metal-only repair was
       planned in the stage.
     - medium
     - Fixed. A net that breaks the rule after routing is routed again on Metal2 and Metal3 alone,
       over the rest, so that its driver joins it on the lowest layers. Charging long nets in the
       placement onto spare groups was tried and dropped, since it lengthened the flags' decode
       path to an estimated -0.015 ns.
     - antenna check of the routing stage and of sign-off
   * - DR-37
     - Verification gaps: ``make signoff`` runs release 1.0 only, the reset check simulated
       release 1.0's RTL, CI runs no coverage or mutants of the ECO configuration, and equivalence
       compares test_mode 0 only.
     - medium
     - ``make signoff`` stays release 1.0's sign-off by design, and ``make eco1-signoff`` is release
       1.1's. The reset check now simulates the patched RTL for 1.1. Coverage and mutants of the
       ECO configuration run in its sign-off, CI runs its lock, design and bench. The added cells
       in capture mode are not simulated, which stays a listed gap.
     - ECO sign-off coverage and mutants; own reset check on 1.1
   * - DR-38
     - The plan puts the read terms in the group nearest the read-value registers, but a group
       gives one mux, so four terms sit 240 to 320 um away.
     - low
     - Accepted. Bit 9 takes the nearest group's mux and bit 8 its inverter and nor2, because those
       two bits have the least slack. Bits 4 to 6 keep about 2 ns of capture setup before the change.
     - ECO sign-off setup in capture at the slow corner; before-and-after slack in the ECO record
   * - DR-39
     - The count of scan coverage given up took all used spare cells, although the settings gates
       and read terms sit between scan flops.
     - low
     - Fixed. Only the 21 cells of the flags' cones are counted, and the specification states that a
       tester masks the read value's bits [6:4].
     - fault-site count in the ECO record
   * - DR-40
     - The specification said nothing of release 1.1, and this document had no rows for its review.
     - low
     - Fixed. The specification has a section Release 1.1, and this section holds the rows.
     - this document

Review of release 2.0
=====================

Release 2.0 folds release 1.1 into the sources and recovers core power by clock gating, as an
all-layer revision. Its plan was reviewed before any work, and the three faults found there (PWR-1
to PWR-3 of the plan's review) are DR-41 to DR-43 below. The change as built (the RTL of commit
48098f5 and the flow of the first build, run gate1) was then reviewed once, register group by
register group against release 1.1's RTL and script by script against the plan. That review found
that every new gate opens in every cycle in which the ungated register could change, clears and
soft resets included, and its findings in the flow and documents are DR-44 to DR-49. Run gate2's
sign-off then failed on four items whose causes in the flow are DR-50 to DR-52, and its own
clock-slew check on every tree pin on the one of DR-53. Run gate4's sign-off, with those fixed,
failed on the items of DR-54 to DR-57, and run gate5's, with the repeater chains measured twice,
also on the one of DR-58. Release 2.0 was then driven at its pins against the interface and the
specification, which found DR-59 to DR-64. Run gate7, the build with those repairs, failed on the
items of DR-65 and DR-66 and on the port skew of DR-57. Run gate8, with the short-frame mend of
DR-67 and those flow fixes, failed on the items of DR-69 and DR-70 and on what is left of DR-57.
Driving release 2.0 at its pins again found DR-68's hang and DR-71. Run gate9, with the per-panel
round timer and the flow fixes for DR-57, DR-69 and DR-70, failed on setup alone (DR-70), and run
gate10, with a lower bound for the ECO route's setup step, left setup open at -0.257 ns. The kit's
recommended TopMetal2 rule, which sign-off's deck does not report, found DR-72. Run gate11, the
first build with its fix, met setup in every mode and failed on the slew limit at one net (DR-69)
and on the own clock-slew check (DR-53). Run gate12's unfinished ECO route showed the cause of
the latter: its full reroute saw no clock net.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - ID
     - failing case
     - severity
     - disposition
     - covered by
   * - DR-41
     - The flow's SRAM clock step hangs each A_CLK on the input net of the leaf buffer that clocks
       the register on A_DOUT. With that register behind a gate, the net is below the gate, so the
       macro is clocked only while its read data loads, and every write is lost (PWR-1).
     - high
     - Fixed. A_CLK is taken from the free-running net at the read-data gate's clock pin, through a
       chain that copies the tree stages between the gate and the register, with a sg13g2_buf_8 in
       place of the gate. The flow stops with FLW 982 when a macro clock pin lies below a clock
       gate. The gating claim that removed an enable multiplexer from the read path is struck: the
       read data register has none.
     - gate simulation of the final netlist in sign-off (``test=mbist`` and the workload among the
       12 runs); sign-off fault ``sram_clock_below_gate`` (release 1.0's hang planted in a copy's
       ``4_cts.odb``, ``make check-sram-clock`` stops with FLW-0982); read-path slack of all 12
       macros in the run record
   * - DR-42
     - Folding the two patches alone leaves the run ``refused`` out of the design description, so
       the locked bench's twelfth run is never executed, and CI would still apply the patches to
       folded sources (PWR-2).
     - medium
     - Fixed. The twelve-run list is in ``design.json``, and release 1.1's configuration, patches,
       make and CI targets left the sources. Release 1.1 is rebuilt from its commit by
       ``make release-1.1``.
     - sign-off bench with 12 runs, ``refused`` among them; CI from a fresh clone
   * - DR-43
     - A gated copy of the line readers' pixel registers would hold the last pixel while DE is low,
       where the interface requires 0x0000, and the timing counters' duty is the tick rate, not the
       pixel rate (PWR-3).
     - medium
     - Fixed. The pixel registers, the phase accumulator and the synchronisers stay on the
       free-running clock. Every group's duty was measured with its clears and zero loads, and the
       gated list follows that table.
     - duty table of ``runs/power_analysis.rst`` (pixel registers 0.524, timing counters 0.301);
       the locked bench's monitor on RTL and both netlists
   * - DR-44
     - Behind a gate, the 32 read registers of a macro share one small clock net in global
       placement, which pulled them up to 350 um from their A_DOUT pins (mean 174 um, farthest
       729 um in run gate1), against about 100 um in the read budget.
     - medium
     - Fixed. Each read register is placed at its A_DOUT pin after global placement, outside the
       pin edge, before scan stitching and legalisation.
     - FLW 925 in the placement log; read-path slack of all 12 macros in the run record
   * - DR-45
     - One repeater halfway along a tree net still leaves 500 to 650 um of wire where the loads lie
       900 to 1,300 um away (15 nets of run gate1 with loads beyond 450 um, three of them on read
       register clock pins). A clock gate also drove its subtree's root buffer over up to 340 um.
     - medium
     - Fixed. Long tree nets get a chain of repeaters with no wire over 400 um, and every gate that
       drives one buffer moves beside it.
     - own clock-slew check on every tree pin in every mode and corner; sign-off clocks check
   * - DR-46
     - The tree builder's root buffer size applies below every gate, so each of the 156 gates drove
       a sg13g2_buf_16, twice the load of a buf_8 on a weak gate cell.
     - low
     - Fixed. The root is a sg13g2_buf_8, and only the tree's long nets get buf_16 drivers after the
       build.
     - cells by master in the run record; current-density check
   * - DR-47
     - The SRAM clock fault test moved a macro clock below the first gate it found. It did not plant
       PWR-1's own hang inside a read-data gate's subtree, and it ran in neither CI nor sign-off.
     - low
     - Fixed. The fault plants release 1.0's choice (A_CLK on the input of the read register's leaf
       buffer) and is a ``[[fault]]`` of the sign-off configuration.
     - sign-off faults check
   * - DR-48
     - This document had no rows for release 2.0, and the specification read as if the SRAM read
       data had no reset.
     - low
     - Fixed. This section holds the rows, and the specification names the FIFO read register.
     - this document; specification, section Clock gating
   * - DR-49
     - A mutant that holds a gate enable at 1 gives back release 1.1's ungated behaviour, which the
       bench cannot tell apart, so it cannot be killed.
     - low
     - Accepted. Such a mutant changes power, not function. The mutant bars are met on the default
       draw, and a survivor of this kind is named in the run record if one is drawn.
     - sign-off mutants check
   * - DR-50
     - The hold passes repair one mode a session. In shift, a link fall register's capture setup is
       loose, and the repair took the first driver after a ``link_data`` pad, ahead of the split to
       the fall register, so the rise register's and the chain head's delay (three delay cells on
       ``link_data[3]``) also delayed the fall register: capture setup -0.430 ns (run gate2). The
       fall registers' own func hold was left at +0.003 ns, because the shift repair later took
       load off the pads.
     - high
     - Fixed. The shift sessions carry the fall registers' capture setup as a max delay (half the
       capture period less 0.3 ns), and a last ``link_clk`` pass without the two larger delay cells
       follows shift at the clock tree stage and after routing (specification, section Scan).
     - sign-off slack (capture setup, func hold) and hold goal
   * - DR-51
     - The link and SPI clock multiplexers took ``clk`` from a leaf of the core tree, so in test
       modes the link registers came up to 0.66 ns after the mean of the ``clk`` port registers in
       capture and the SPI output register 1.34 ns after it in shift (at most 0.5 and 1.2 ns; run
       gate2).
     - medium
     - Fixed. The link multiplexer takes ``clk`` two buffer stages above the leaves, the SPI
       multiplexer three.
     - sign-off clocks check (port skew)
   * - DR-52
     - The tree builder keeps its buffers out of the channel blockages, so the leaves of the read
       registers sat on the far side of the neighbouring SRAM, about 240 um off, and sg13g2_buf_4
       leaves drove spare flops 220 to 340 um away: up to 204.7 ps of register clock slew at the
       typical corner (at most 150; run gate2).
     - medium
     - Fixed. A leaf whose registers all lie beyond 150 um moves to their centre, and a tree
       buffer of size 2 or 4 with a load beyond 150 um becomes sg13g2_buf_8.
     - sign-off clocks check (slew); own clock-slew check on every tree pin
   * - DR-53
     - Tree nets crossed the SRAM rows, which block Metal1 to Metal4, and the router took them
       around the macros on Metal2 and Metal3 (a 328 um repeater wire had 1,228 um of guides). With
       repeaters up to 400 um apart, the last one short of its loads, the SPI clock pad and the
       sg13g2_mux2_1 clock multiplexers driving tree wire, and one panel divider's scan load 371 um
       from the register, 52 tree pins were over 150 ps at the typical corner, up to 260.5 ps (run
       gate2's own check), and 34 by the global route estimate on run gate3's placement, up to
       361 ps.
     - medium
     - Partly fixed. Buffer-only clock nets are routed on Metal4 and above; chains have no wire over
       250 um, end at their loads' centre, start with a buffer beside a weak driver or on a net
       that clocks registers, and are measured on a legal placement and again once legal; the
       multiplexers are sg13g2_mux2_2; a buf_8 with a load beyond 250 um is a buf_16; the
       divider's loads beyond 50 um hang on its multiplexer buffer. The global route estimate on
       the same placement gave no pin over 150 ps (worst 132.6 ps, with the divider rule at
       100 um). Run gate4, with the first version of these rules (300 um, no second pass), read
       225.7 ps and 12 pins over at sign-off where the estimate had read 139.2 ps: the estimate
       undershoots sign-off's extraction by up to 1.6 times on these nets. Runs gate9 to gate11
       kept one or two repeater inputs over 150 ps at the typical corner (170.4 ps in gate11).
       Their cause is in the ECO route's full reroute, which read no Liberty and no SDC, so the
       global router found 0 clock nets (run gate12's log; 2,489 at the route stage) and routed
       the tree as signal nets from Metal2 up. Mended on main, not yet laid out: the reroute reads
       the libraries and the route stage's SDC first (84db1f4), and every tree pin is read on
       the extracted final wires at the slow corner, a net over 0.175 ns getting a sg13g2_buf_16
       driver or a new repeater on the way to its far pins (a7af60c). Run gate12, with a7af60c
       and without 84db1f4, split the three chains over the bound, after which the ECO route's
       own extraction read 0.160 ns at the worst tree pin at the slow corner; the build stopped
       before sign-off and the own check.
     - own clock-slew check on every tree pin (runs gate4, gate5 and gate11)
   * - DR-54
     - After the ECO stage's antenna rounds, two pins stayed over their antenna ratio on Metal2:
       a sg13g2_dlygate4sd3_1 hold cell at 3.17 times its limit and a sg13g2_nand3_1 at 1.06 times
       (run gate4). Neither cell has a larger size, so the step that enlarges such gates passed
       them by.
     - medium
     - Fixed: the ECO route puts the smallest buffer whose gate area covers the ratio with 20% to
       spare ahead of such a pin, and the router mends both nets in the same session. Every build
       from run gate5 on has the step; runs gate7 to gate10 pass sign-off's antenna check.
     - sign-off antenna check
   * - DR-55
     - The ECO passes repair hold on the routed database, and the stage then routes every signal
       net again, because the router refuses its own wires read back (DRT-1010). The repaired
       paths' wires change after their repair: the passes read +0.080 ns or more, and sign-off read
       -0.140 ns in shift (``link_data[9]`` to an SRAM read register's scan input, through a
       sg13g2_buf_2 driving 227 fF) and -0.023 ns in capture (``link_data[0]`` to
       ``rise_data[0]``) at the slow corner (run gate4). The read register is clocked 4.42 ns after
       the clock pad, through 37 stages. Run gate5 read no hold miss (+0.008 ns at worst), so the
       change depends on how the reroute falls.
     - high
     - Open. Next: repeat the hold passes in the reroute's session, after the router, or route
       only the changed nets once the read-back stubs are destroyed too.
     - sign-off slack check; the hold goal
   * - DR-56
     - Nine pins read up to 2.999 ns of slew at the slow corner (limit 2.507) after the ECO
       stage's full reroute, worst ``_46133_/A1`` behind ``_46126_/Y`` (run gate4). In run gate5
       one net behind ``_46144_`` read 324.9 fF (limit 300) and 4.15 ns, and took four SRAM read
       paths to -1.262 ns of setup.
     - medium
     - Fixed in the flow: the ECO route extracts the routed chip after its last route and upsizes,
       in place, the driver of each net over its slew or load limit at the slow corner, and the
       router mends those pins in the same session.
     - sign-off electrical and slack checks
   * - DR-57
     - In shift, the forwarded-clock register of port A is clocked 1.304 ns after the mean of the
       ``clk`` port registers (at most 1.2; run gate4). It hangs on a leaf of the core tree, and
       the repeater chains deepened the tree (median insertion delay 2.338 ns against 2.164). Run
       gate5, with more repeaters, read 1.968 ns.
     - medium
     - Fixed. After the tree a session moves to the front of each chain whose first flop lies
       more than 0.1 ns from the port registers' mean a flop of the chain within 0.1 ns of it,
       the one nearest the chain's scan input pad, and hangs each forwarded-clock register's
       inverter on the free-running tree net within 225 um whose arrival brings the register
       nearest the mean (flow/scan_heads.tcl). Run gate9's shift port skew is 0.792 ns at worst,
       no port register over the limit.
     - sign-off clocks check (port skew)
   * - DR-58
     - With the second repeater pass (121 more repeaters), the floorplan check found a cell
       282.2 um from the nearest spare group (limit 250 um; run gate5), while the spare-distance
       check read 226.0 um at worst over its own cell set.
     - low
     - Open, not traced yet.
     - own floorplan check
   * - DR-59
     - After LINK_RESET the readers kept their latched frame and slot while the writers restarted
       at frame_id 0 and base 0. A new line's tag matched the old latch and was read from the old
       base, the first line after the reset marked the latched frame as begun so that the next
       vsync took the fresh frame for a stale one, and LINK_RESET cleared the stale flag so that a
       stale frame's black lines advanced the read position.
     - high
     - Fixed. From LINK_RESET to the next vsync a reader matches no tag and marks no frame as
       begun, and keeps its stale flag. A frame that the writer began with line 0 since the
       LINK_RESET is space-checked against its own base until that vsync, since the read position
       has no tie to the restarted writer.
     - ``test=resets`` followed by ``link_reset_reader`` (cases a, b and c)
   * - DR-60
     - The link capture's control bits reset low, so the first FIFO entry after LINK_RESET read as
       idle although no idle entry was on the pins, and the parser framed a payload entry of the
       packet in progress as a header.
     - high
     - Fixed. The control captures reset high, so the parser waits for an idle entry from the
       pins. ``test=link_errors`` expects the exact HEADER_ERRORS count.
     - ``test=link_errors`` followed by ``link_reset_packet``
   * - DR-61
     - The space check took the distance between a line and the read position modulo 4,096. A
       reader that stood still for a stale frame while the source wrote more than 4,096 words of
       that frame accepted a line by alias and let it overwrite the frame's first lines, which
       were then shown torn.
     - high
     - Fixed. Ring positions carry 24 bits, so the check sees the true distance. The model's skew
       runs beyond the skew limit now drop every line that does not fit.
     - ``test=skew_beyond`` followed by ``ring_alias``, model selftest
   * - DR-62
     - With a 2-bit frame_id and tag offsets advancing by V_ACTIVE modulo 8, line n of frames k
       and k+4 share a slot and a frame_id whenever 4 x V_ACTIVE is a multiple of 8. A lost line
       then matched frame k's tag and showed words that a later frame had overwritten.
     - medium
     - Fixed. A frame start invalidates every tag that holds the new frame's frame_id.
     - ``test=clocks`` followed by ``tag_alias``
   * - DR-63
     - With V_ACTIVE 1 no header started a new frame after the first, since its line number was
       never below the previous one.
     - medium
     - Fixed. Every header of line 0 starts a new frame.
     - ``test=second_review`` followed by ``short_frames``
   * - DR-64
     - The framelock timeout needed a header with line number LINES or above, which a frame of
       LINES lines or fewer never gives, so one absent source stopped every panel.
     - medium
     - Fixed. In such a frame the round also ends after LINES line times of a started panel
       (DR-67, DR-68).
     - ``test=second_review`` followed by ``short_frames``
   * - DR-65
     - The global route stage's timing repair strung 89 sg13g2_buf_1 rebuffers (13.38 ns)
       onto the branch from port A's ``port_data[0]`` to the next scan input, while it failed to
       mend the pa_data[0] port budget that the pad's delay bounds. Capture setup on that scan input
       reads -5.881 ns at the slow corner (run gate7).
     - high
     - Fixed. Every setup repair of the flow holds the nets from the pads' core-side inputs back to
       their registers (flow/port_nets.tcl); run gate8's global route repair held 96 nets and
       strung no chain on them.
     - sign-off slack check; the setup goal
   * - DR-66
     - The ECO route's slew step extracts the routed chip, and the database was written after the
       extraction, which drops the router's minimum-area patches: 19,301 Min_Area markers in the
       router's check, with the kit's DRC clean (run gate7).
     - high
     - Fixed: the database is written, with its fill, before that extraction, and again only when
       a driver changed. Run gate8's router check found no marker.
     - sign-off routing check
   * - DR-67
     - The repair of DR-64 ended the round at the leader's last line, V_ACTIVE-1 line periods
       after its line 0, so frames of V_ACTIVE lines, V_ACTIVE below LINES, absorbed only
       V_ACTIVE-1 lines of source skew: at V_ACTIVE 2, panel C 1.34 line periods behind A was
       flagged in every frame and two of its lines were shown black.
     - high
     - Fixed. Where a started panel has V_ACTIVE of LINES or less, the round ends once that
       panel has counted LINES line times of its H_ACTIVE + H_BLANK pixel ticks (each started
       panel on a timer of its own, DR-68); the header of line LINES or above still ends it in
       longer frames. With V_ACTIVE + V_BLANK at least LINES (DR-71) the skew limit is LINES-1
       lines for every V_ACTIVE.
     - ``short_skew`` in the bench (see the run list), ``test=second_review`` followed by
       ``short_frames``
   * - DR-68
     - The round timer counts the ticks of the panel that opened the round, and only while that
       panel stays in the set. If that panel enters PANEL_RESET during a round of short frames
       (V_ACTIVE of LINES or less everywhere) while another panel's source is silent, nothing ends
       the round until that source returns, and the same holds where only the opener has long
       frames. At V_ACTIVE 2 with panel C's source silent and panel A, the opener, reset in its
       third frame, FRAME_COUNT stayed at 2 over eight source frames.
     - medium
     - Fixed. Each panel restarts a timer of its own at the frame start with which it starts in a
       round, and the round ends when any started panel of the set with V_ACTIVE of LINES or less
       has counted LINES line times, so the panels left in the set keep the round's end.
     - ``opener_reset`` in the bench (see the run list)
   * - DR-69
     - The ECO route's slew step looked up each instance over a limit by the name that the timing
       report prints, whose bus indices are bare, while the database keeps them escaped; it
       stopped (FLW-0966) on three SRAM inputs over their slew limit in run gate8, whose drivers it
       would have upsized.
     - medium
     - Fixed: the escaped form is looked up too. Run gate9 has no pin over its slew or load
       limit. Open again in run gate11: place11566 (sg13g2_buf_4) drives panel A's SRAM
       A_DIN[25] pins of macros 2 and 0 about 320 um away at 0.755 ns against 0.595 ns; the step
       found no room for an sg13g2_buf_16 and tried no smaller size. Mended on main, not yet laid
       out (a7af60c): every stronger size that fits is tried, largest first, and otherwise the
       loads over their limit move behind a new sg13g2_buf_8 or buf_4 on the way to them, in up to
       three rounds of repair, routing and extraction; what is left is reported. In run gate12's
       ECO route place11566 found no room for a buf_16 or a buf_8, the two SRAM pins were split
       off behind a new buf_8, and the stage's own extraction then read no pin over a slew or
       load limit at the slow corner; the build stopped before sign-off.
     - sign-off electrical check
   * - DR-70
     - Run gate8 missed setup by 0.162 ns on panel C's reader position update, behind an
       sg13g2_o21ai_1 that the ECO route's full reroute left driving 161 fF at 2.40 ns, and shift
       hold by 0.077 ns at the slow corner at a scan chain head that the head step had moved,
       whose scan input hangs behind the pad's hold cells on 350 fF.
     - medium
     - Hold fixed: shift hold takes a margin of 0.20 ns and is repaired again after the link
       pass, and a moved head is the eligible flop nearest its pad; run gate9's shift hold is
       +0.110 ns at the slow corner. Setup open: the ECO route upsizes every output over 0.3 ns of
       slew on paths near a miss on the final wires, in two rounds (9c9126d; run gate9's first
       bound of 0.6 ns left -0.559 ns). Run gate10 misses by 0.257 ns on panel A's reader, whose
       path holds four hold delay cells (2.67 ns) that the cone needs at panel A's SRAM inputs.
       Run gate11, the same flow from an empty build with the rings of DR-72, meets setup in
       every mode (func and capture +0.225 ns) and misses the setup goal by 0.018 ns on shift
       mode's spi_miso output (+0.032 ns). The setup step now also tries each smaller stronger
       size where the first finds no room (a7af60c, not yet laid out).
     - sign-off slack check; the setup and hold goals
   * - DR-71
     - The register table allowed V_ACTIVE + V_BLANK below LINES, where the round ended after
       V_ACTIVE + V_BLANK line times and so absorbed V_ACTIVE + V_BLANK - 1 lines of source skew,
       against the requirements' LINES-1: at V_ACTIVE 2, V_BLANK 0 with 23-line source frames,
       panel C 2.19 line periods behind A was flagged and two of its lines were shown black.
     - medium
     - Fixed in the specification and the interface: V_ACTIVE + V_BLANK must be at least LINES,
       so the source frame period, which covers the panel's frame of V_ACTIVE + V_BLANK + 1
       lines, always exceeds the timer's LINES line times. The chip does not check the bound.
     - ``short_skew``'s case at V_ACTIVE 2, V_BLANK 2, panel C 2.19 line periods late
   * - DR-72
     - The VDD and VSS core rings, each 10 um wide, stood 4.0 um apart, which breaks the kit's
       recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
       run of more than 50 um) along the north and south core edges, at (1334.88, 346.88) and
       (1334.88, 2325.58). The kit's deck, which sign-off runs, writes the rule as a separation
       of TopMetal2 from its own wide part, which reports nothing where both lines are wide.
     - medium
     - Fixed for release 2.0: the rings stand 5.0 um apart, and an own check measures the rule on
       the merged GDS. Releases 1.0 and 1.1 keep their rings (integration notes, Known limits).
     - own checks ``own-topmetal2-space`` (run gate11: 0 places; 2 places on a floorplan with
       the 4.0 um rings) and ``own-topmetal2-space-cases``
