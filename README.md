# Zofingen-DHUB

Zofingen-DHUB is a three-panel automotive display framelock hub, built as a full chip in IHP SG13G2.
It receives a 16-bit DDR source-synchronous link at 50 MHz from the head unit's deserializer, checks
each packet's header and CRC-16, and writes each virtual channel's lines into a ring of four
512x32 SRAMs per panel. A PI loop on each bank's fill steers a 32-bit phase accumulator that
regenerates the panel's pixel cadence, and a framelock controller starts all three panels' frames on
one shared vsync. Each panel port is 16-bit SDR data plus DE with a forwarded clock at half the
117.5 MHz core clock. An SPI register port, memory BIST over all twelve macros and scan test
complete the chip: 98 pads, twelve RM_IHPSG13_1P_512x32_c2_bm_bist macros and 46,104 cells after
synthesis, ABC's buffers included (runs gate9 to gate11). Release 2.0 has 5,076 flops and 156 clock gates.

![Routed chip of release 2.0, run gate11 at 8e996c0 (RTL 6517ab5): pad ring, banks A (north), B (east, below the keep-out) and C (south), standard cells and signal wires between them, supply nets hidden](runs/dhub_gate11_final.png)

The sources carry **release 2.0**, an all-layer revision that folds in release 1.1's function and
recovers core power by clock gating. It is **not signed off yet**. Its RTL carries the repairs
found by driving it at its pins (design review DR-59 to DR-64), the short-frame framelock mend
(DR-67) and a round timer for each started panel (DR-68: a short-frame round now ends whichever
panels leave it); the register table bounds V_ACTIVE + V_BLANK below by 4 (DR-71). Run gate11
(`runs/gate11.rst`) is the layout of record: `make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` at
8e996c0 on an empty build folder, the first build with the core rings 5.0 um apart, as the kit's
TopMetal2 rule TM2.bR asks (DR-72). Its sign-off is SIGNOFF FAIL: 27 checks pass, among them the
router check (no marker), the antenna rule, DRC, LVS, equivalence, the bench (17 of 17), gate
simulation, mutants, the power goal (99.4 mW over the whole workload run), the hold goal
(+0.064 ns) and setup in every mode (func and capture +0.225 ns), and IR drop at the peak load
passes (0.173% at 129.9 mW). The slew limit fails at two SRAM data pins of panel A (0.755 ns
against 0.595 ns), the setup goal misses by 0.018 ns (+0.032 ns in shift, the spi_miso output), and
of the own checks the clock slew on every tree pin reads 170.4 ps at two repeater inputs (limit
150 ps); each stands in `tb/pending`. The slack check failed only on run gate10's pending setup
rows, which are removed since nothing fails under them. With the new list, `signoff run
signoff/dhub.toml --only slack,electrical,goals` on the same layout read slack as passed and the
slew items and the setup goal as open; a whole sign-off run with that list was not made. The other own checks pass, the TopMetal2 spacing check among them.

The flow on main carries three mends of the ECO route for the slew and clock-slew misses
(`flow/eco_route.tcl`): where a driver's first size finds no room, every smaller stronger size is
tried and the loads over their limit are otherwise split behind a new buffer (a7af60c); every
clock tree pin is read on the extracted final wires at the slow corner and repaired above
0.175 ns, about 135 ps at typical (a7af60c); and the full reroute reads the libraries and the
route stage's SDC first, so that the global router sees the 2,489 clock nets and keeps them on
Metal4 and above, which run gate12's reroute had not done (0 clock nets in its log; 84db1f4, the
cause of the clock misses). **No finished layout carries them yet: the last finished layout is run gate11, of commit
8e996c0.** Run gate12 (`runs/gate12.rst`), the build at a7af60c, split panel A's A_DIN[25] net
behind a new sg13g2_buf_8 and the three repeater chains over the bound behind new sg13g2_buf_16
repeaters; its ECO route then read, on its own extraction in func at the slow corner, no pin
over a slew or load limit, the worst tree pin at 0.160 ns and setup at +0.225 ns. It stopped at
the stage's last line on a script error, since the script was edited while it ran, so final,
GDS, sign-off and the own checks did not run on it. Releases 1.0 and 1.1 are signed off and are
rebuilt from their commits (section Releases).

## RTL freeze

The RTL was frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). It changed once after the freeze
(efd5c5b), for the panel A pads, with the sign-off lines that called for it. The outline is fixed
by the pad ring: a square die of 2,670 um (7,128,900 um2, the die-area limit) and a core of
1,950 um, against 1,688 um for a 53% starting utilisation. Release 2.0 changes the RTL twice: the
fold of release 1.1 (dce7864) and the clock gating (48098f5). Pins and register behaviour stay
release 1.1's.

## Targets and results, release 2.0

Release 2.0's figures in this table come from run gate11 (`runs/gate11.rst`): `make signoff
NUM_CORES=10 SIGNOFF_ARGS=--record` at 8e996c0 on an empty build folder, every stage from synthesis
to sign-off, with the RTL of 6517ab5 and the bench of 6a9e159; `runs/signoff.csv` holds its
figures. The peak-load figures come from `signoff run
signoff/dhub_peak.toml --only power,ir` on the same GDS and the own checks ran after it; `make
signoff` runs the three in turn. Release 1.1's figures are those of run eco1 and of its rebuild
(section Releases). The goals on power, setup and hold stand in `signoff/dhub.toml`.

| target | specification or goal | release 1.1 | release 2.0 (run gate11, RTL 6517ab5) | status |
| --- | --- | --- | --- | --- |
| function | release 1.1's pins and registers, ID 0x44480204 | bench 17 of 17 items (12 runs) | bench 17 of 17 items (12 runs, eight of them followed by a second test with `+then`: the LINK_RESET, ring alias, tag alias and short-frame tests, `short_skew` for source skew in short frames and `opener_reset` for the opening panel's PANEL_RESET in a short-frame round); gate simulation 24 of 24 on the synthesised and final netlists | met |
| source frame skew | LINES-1 = 3 lines for every setting the register table allows | 3 lines (long frames) | `short_skew`: 1.34 lines at V_ACTIVE 2, 2.36 at V_ACTIVE 3, 2.19 at V_ACTIVE 2 with V_BLANK 2 (the least V_ACTIVE + V_BLANK allowed), 1.57 and 1.71 with C leading, no fault and no line lost; `opener_reset`: a vsync per source frame with the opener reset and a source silent, fails on ad00b9d (`runs/gate9.rst`) | met on RTL |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.0%, 97.4%; 29 of 30, 18 of 20 | 98.2%, 97.2%; 29 of 30 (96.7%) and 18 of 20 (90%). Survivors: port A's clock multiplexer select stuck at 0; the reader's LINK_RESET flag never reset, unobservable while CONTROL resets with PANEL_RESET set; panel B's round timer restart condition, observable only for a source that restarts its frame within a round, which no run drives. Panel A's pixel tick stuck at 0, which survived run gate9, is caught by the `short_frames` cases of 6a9e159 | met |
| power, whole workload run | at most 107.5 mW, pads unchanged | 113.7 mW | 99.4 mW: pads 72.2, clock network 16.9, registers 7.2, logic 2.8, macros 0.3 mW | met |
| core clock, setup | at least +0.050 ns | +0.083 ns func, +0.056 ns capture | +0.032 ns in shift, the spi_miso output, whose register drives 266 fF at 0.86 ns of slew; func and capture +0.225 ns (panel C's writer to its reader's fetch count), mbist +0.232 ns (`runs/gate11_worst_paths.rst`); every setup check passes, the goal of +0.050 ns is missed by 0.018 ns (gate10: -0.257 ns in func) | not met (goal) |
| hold | at least +0.020 ns | +0.020 ns | +0.064 ns (func, fast, panel A's reader to its port register); shift +0.313 ns at the slow corner | met |
| clock slew at register pins | 150 ps at typical | 97.2 ps | 67.5 ps | met |
| port skew | clk 1.2 ns in shift, 0.5 ns in capture | met | shift 0.789 ns (spi_miso's register), 0 of 98 port registers over; capture 0.373 ns | met |
| clock slew at every tree pin (own check) | 150 ps at typical, every mode | not measured | 170.4 ps at clock_repeater_95/A and 161.1 ps at clock_repeater_422/A, 2 pins over, in every mode (gate10: 168.7 ps, 1 pin); mends on main (a7af60c, 84db1f4), not yet laid out | not met |
| electrical | slew, load and fanout limits | met | slew over its limit at 2 pins on one net, panel A's SRAM A_DIN[25] of macros 2 and 0: 0.755 and 0.658 ns against 0.595 ns at the slow corner, 0.514 against 0.476 ns at typical, in every mode (`tb/pending`); no load or fanout miss; mend on main (a7af60c), not yet laid out | not met |
| clock gating | groups of 8+ flops under half duty gated, enables from registers | 31 gates, 669 flops | 156 gates (duty and savings: `runs/power_analysis.rst`) | met |
| equivalence, structure, crossings, rtl | final netlist against synthesis and RTL | pass | pass, 15 of 15 crossings | met |
| routing, antenna, DRC, LVS | clean, kit deck with density | 0, 0, 0, 23 of 23 | router check 0 markers, antenna 0, kit DRC 0, LVS 23 of 23 | met |
| TopMetal2 space beside wide lines (own check) | the kit's recommended rule TM2.bR: 5.0 um beside a line wider than 5.0 um over more than 50 um | core rings 4.0 um apart, against the rule's 5.0 um (Known limits) | 0 places, core rings 5.0 um apart (DR-72); sign-off's deck does not report this rule | met |
| IR drop at the peak load | 1.6% per rail | 0.29% (whole run) | 0.173% VDD (2.08 mV), 0.146% VSS at the peak load's 129.9 mW; whole run 0.169% VDD | met |
| current density at the peak load (own check) | 56% of DCCURRENTDENSITY | 71.4% (whole run) | worst Metal1 segment 57.3% of that bound, every other layer at most 10.5% (TopMetal1), at the peak load's currents | met |
| spare cells, decap, scan, reset, floorplan | own checks | pass | spare reach 224.9 um, decap 25.5% least tile, 16 chains shifted intact, no unknown output; the floorplan check passes | met |
| SRAM clock below a gate | flow stops (PWR-1) | | sign-off fault `sram_clock_below_gate` caught | met |
| extra DRC decks | no marker in the project's own shapes | 0 markers, 863 rules | not run on gate11 | open |
| release run, hand-off | `--release` with nothing open; 14 views | met | not made, since sign-off fails | open |

## Targets and results, release 1.0

Each figure names the commit and the run that made it. Runs are recorded in `runs/`. Run close3 is
`make route` from an empty build at f171773 and `make signoff SIGNOFF_ARGS=--record` after it at
d1c5ef6, with RTL efd5c5b; the commits in between changed only the ECO stage and the pending list.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload`, run close3 (d1c5ef6) | met on RTL |
| bench | every run passes on RTL and netlists | 16 of 16 bench items on RTL; gate simulation of the synthesised and final netlists passes (22 of 22 items) | run close3 (d1c5ef6) | met |
| coverage | 90% lines and branches | 98.0% lines, 97.4% branches | run close3 (d1c5ef6) | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 (2 survivors in `runs/mutants.rst`, one argued equivalent) | run close3 (d1c5ef6) | met |
| equivalence, structure | final netlist against synthesis and RTL | pass (items under test_mode = 0) | run close3 (d1c5ef6) | met |
| crossings | every crossing listed or synchronised | 15 of 15 items | run close3 (d1c5ef6) | met |
| core clock, setup | 8.510 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.085 ns in func and mbist (SRAM read data of bank B), +0.050 ns in capture (`link_data[7]` to its falling-edge register) | run close3 (d1c5ef6), `runs/close3_worst_paths.rst` | met |
| hold and removal | 0.05 ns uncertainty, slow, typical and fast corners | +0.022 ns worst, at the fast corner (MBIST read enable into a bank B SRAM; shift, func, capture and mbist alike) | run close3 (d1c5ef6), `runs/close3_worst_paths.rst` | met |
| port budgets and skew | link 1.0..4.0 ns both edges, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | every port budget and skew item met; worst port skew 0.930 ns (SPI, limit 3) | run close3 (d1c5ef6) | met |
| clock slew | 150 ps at typical | 97.2 ps worst register clock pin | run close3 (d1c5ef6) | met |
| electrical limits | Liberty's and the SDC's slew, capacitance, fanout 8 on clocks too | no pin over in any mode or corner; panel pads at 10 pF inside their tables, spi_miso at 9.67 pF with its 9.5 pF board load; worst fanout 7 | run close3 (d1c5ef6) | met |
| cells | about 32,000 (locked plan 64,000) | 34,654 logic cells, 45,246 synthesised with ABC buffers; 48,275 placed standard cells (no fill or decap) | run close3 (d1c5ef6) | recorded |
| outline | square, set by the 98-pad ring; die area at most 7,128,900 um2 | die 2,670 um square, 7,128,900 um2; core 1,950 um | run close3 (d1c5ef6), goals check | met |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or wires below TopMetal2 | floorplan check on run close3 (d1c5ef6) | met |
| pads by edge, pad cells, supplies | plan's sides and pad cells, 5 VDD and 5 VSS on all edges | 80 of 80 signal ports on their planned pad cells | floorplan check on run close3 (d1c5ef6) | met |
| routing, LVS | clean | 0 router violations, 0 opens and shorts; LVS 23 of 23 | run close3 (d1c5ef6) | met |
| antenna | every net within the rule | 0 nets over | run close3 (d1c5ef6) | met |
| DRC | kit deck, no waiver, with density | 0 markers on the merged GDS, density included; the extra rule decks are left out of the configuration, and run on their own later gave 27 M2Fil.b markers in the merge's Metal2 fill (`runs/extra_decks.rst`, at 6d9d05c); the kit's recommended rule TM2.bR, which sign-off's deck does not report, is broken along the north and south core edges, where the core rings stand 4.0 um apart (`doc/integration.rst`, Known limits) | run close3 (d1c5ef6) | met on sign-off's deck (extra rule decks: 27 markers, fixed in release 1.1; TM2.bR: 2 places, not met) |
| IR drop | 1.6% at the workload power | 0.29% VDD (3.43 mV) at the workload's 113.7 mW (72.2 mW in the pads) | run close3 (d1c5ef6) | met |
| current density | 56% of DCCURRENTDENSITY at the workload current | worst Metal1 rail segment 71.4% of that bound, every other layer at most 14.9% | own check on run close3 (d1c5ef6) | met |
| spare cells | every cell within 250 um of a spare group | farthest cell 222.4 um | own check on run close3 (d1c5ef6) | met |
| decap | at least 8% of the standard-cell area, spread | 251.8%; every 350 um tile with rows holds decap, the least 25.4% of its row area | own check on run close3 (d1c5ef6) | met |
| scan | 16 chains, link_data in, pc_data out | 16 chains of 294 and 295 flops, shifted intact on the final netlist | own check on run close3 (d1c5ef6) | met |
| reset | no control output unknown after reset | none on RTL or final netlist (Icarus, four-state) | own check on run close3 (d1c5ef6) | met |
| MBIST march on the final netlist | all twelve macros at once | `test=mbist` passes in gate simulation of the final netlist | run close3 (d1c5ef6) | met |

Every target is met in run close3. The last two items that runs close and close2 left open came
from the ECO stage's full reroute: a slew 1.3% over its limit (the ECO's design pass now repairs
with 25% slew and 20% load margin again) and one Metal2 antenna run (the ECO route now enlarges the
gate of a pin that its antenna rounds leave; in run close3 the rounds ended at none, so that step
did not run). An incremental ECO route does not serve this chip (the router refuses its own wires
read back from the database), so the ECO stage routes the chip again in full. What stays outside
sign-off is listed in `doc/integration.rst`, section Known limits: the kit's extra DRC rule decks,
run on their own, find 27 fill-spacing markers in release 1.0 (none in 1.1), the core rings of
releases 1.0 and 1.1 break the kit's recommended TopMetal2 rule TM2.bR at 2 places, and no
simultaneous switching budget was derived for the panel outputs.

## Targets and results, release 1.1

Release 1.1 is run eco1 (`runs/eco1.rst`): `make eco1` and `make eco1-signoff SIGNOFF_ARGS=--record`
at commit 81f8b9e on release 1.0's final database, with RTL efd5c5b and the patch `eco/rtl.patch`
(in release 1.1's commit, d2dcc66).
Its configuration `signoff/dhub_eco1.toml` includes the same locked limits. Figures that equal
release 1.0's are not repeated here; every other target of the table above was measured again in
run eco1 and holds.

| target | specification or goal | release 1.0 (run close3) | release 1.1 (run eco1, 81f8b9e) | status |
| --- | --- | --- | --- | --- |
| function | refused settings writes flagged in CONFIG_REFUSED, ID 0x44480204 | not defined, ID 0x44480104 | bench 17 of 17 items (12 runs, `test=refused` added), gate simulation 24 of 24, equivalence with the resynthesised patch | met |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.0%, 97.4%; 29 of 30, 19 of 20 | 98.0%, 97.4%; 29 of 30, 18 of 20 | met |
| metal-only change | no cell added, removed, resized or moved; base layers, placement, clock tree, TopMetal1 and TopMetal2 frozen | | 0, 0, 0, 0; frozen 8 of 8; 79 nets rerouted (sign-off), 78 nets differing from release 1.0 in the wiring comparison, every other net's wiring equal | met |
| core clock, setup | 8.510 ns, slow corner | +0.085 ns func, +0.050 ns capture | +0.083 ns func and mbist, +0.056 ns capture, the same paths as 1.0 (`runs/eco1_worst_paths.rst`) | met |
| hold | fast corner | +0.022 ns | +0.020 ns, the MBIST read enable into a bank B SRAM as in 1.0 (`runs/eco1_worst_paths.rst`) | met |
| electrical, clock slew, port skew | as for 1.0 | met; 97.2 ps; 0.930 ns | no pin over; 97.2 ps; 0.934 ns | met |
| routing, antenna, DRC, LVS | clean, kit deck with density | 0, 0, 0, 23 of 23 | 0 router violations, 0 antenna nets, 0 markers, 23 of 23; the kit's recommended rule TM2.bR, which sign-off's deck does not report, broken at 2 places, as in 1.0 (TopMetal2 frozen) | met on sign-off's deck; TM2.bR not met |
| IR drop, power | 1.6% | 0.29%, 113.7 mW | 0.29% (3.43 mV), 113.7 mW | met |
| spare cells | every cell within 250 um of a group that keeps a tied flop, nand2, nor2 and inverter | 49 groups, 222.4 um | 49 of 49 groups count, 35 spare cells used, 222.4 um | met |
| own checks | scan shift, reset, current density, decap, floorplan | pass | pass (scan chains unchanged; 3 flags off the chains, 142 of 292,462 fault sites) | met |
| kit's extra DRC decks | no marker of the project's own shapes | 27 M2Fil.b markers in the merge's Metal2 fill (`runs/extra_decks.rst`) | 0 markers of the project's shapes, 863 rules (the 36 fill squares that broke M2Fil.b taken out) | met |
| release run | `--release`, nothing open | SIGNOFF PASS, 30 checks (c8c749e) | SIGNOFF PASS, 31 checks, record 17 of 17 (b304934, `runs/release_1_1.rst`) | met |

## Building and testing

The test command, run by `.ci/run`:

    make ci

It runs the installed sign-off command on the design description and bench (lock, design, bench,
coverage, mutants), the flow through global placement with its own checks (`make ci-flow`), the
early sign-off run on the placed database, the floorplan and scan target check, and the TopMetal2
spacing check on its drawn cases (`make own-topmetal2-space-cases`).

Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the flow up to that stage; a stage is redone when its inputs' content changes |
| `make signoff` | every stage from synthesis to the merged GDS (seal ring, fill with the Metal2 fill-spacing step, pad ring), the whole sign-off run, the peak-load run of power and IR drop (`signoff/dhub_peak.toml`) and `make own-checks` (scan shift, reset, current density, spare distance, decap share, floorplan check, clock slew on every tree pin, the kit's TopMetal2 rule TM2.bR on the merged GDS and that check's drawn cases); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff` from the final database: merged GDS, LEF abstract, Liberty models of the ports at three corners in func, netlists plain and with supplies, SPEF per corner and SDC per mode (`doc/integration.rst`) |
| `make check-floorplan`, `make timing` | the floorplan and scan targets on a database; timing of one mode at one corner a session |
| `make check-sram-clock` | the flow's check that no SRAM clock pin lies below a clock gate, on the clock-tree database; sign-off's fault `sram_clock_below_gate` plants one |
| `make release-1.0`, `make release-1.1` | rebuild an earlier release from its own commit, checked out under `build/release-1.0` or `build/release-1.1` (section Releases) |

From an empty build at 10 threads on this machine, with nothing else of the flow running, release
2.0's `make signoff` took 3 hours 41 minutes (run gate11): synthesis to the clock tree 7 minutes,
global route 6, detailed routing 19, the ECO passes 10, the ECO stage's full reroute with its
antenna rounds and setup step 86, final and GDS 11, sign-off 51, the peak-load run 23 and the own
checks 8. `make handoff` builds its 14 views from the final database in about 2 minutes. `python3 model/dhub_model.py skew|vectors|selftest` runs the reference
model. `build/` holds every result and is rebuilt from the committed files.

## Releases

### Release 1.0

Release 1.0 is run close3's database: `make route` from an empty build at f171773 and `make
signoff` at d1c5ef6 (RTL efd5c5b), SIGNOFF PASS with nothing pending and every own check passing.
`signoff run signoff/dhub.toml --release --out build/signoff/release` on it, at c8c749e (the same
design and flow files as d1c5ef6, with run close3's records), gave SIGNOFF PASS with 30 checks
passed and nothing open, in 24 minutes (`runs/release_1_0.rst`). The commit that records the
release is af45fe2.

To rebuild it, `make release-1.0` checks out af45fe2 under `build/release-1.0` and runs these
there:

    make signoff
    make handoff

At 8 threads on this machine that took 3 hours 46 minutes and 89 seconds (run close3). `make signoff` builds
every stage into `build/flow` (the final database `6_final.odb`, the merged GDS `6_final.gds` with
seal ring, fill and pad ring, the netlist and SPEF) and writes sign-off's report to
`build/signoff/full/report.json`; `make handoff` writes the 14 hand-off views into `build/handoff`
(merged GDS, LEF abstract, netlists plain and with supply pins, SPEF and func-mode Liberty model at
the slow, typical and fast corners, and the SDC of each mode), described in `doc/integration.rst`
(paths under that checkout).

### Release 1.1

Release 1.1 defines a settings write to a running panel: it is refused and flagged in
CONFIG_REFUSED[p] at FRAMELOCK_STATUS [6:4], and ID reads 0x44480204 (section Earlier releases of
`doc/interface.rst` lists what differs from release 1.0). It is release 1.0's final layout with the change on spare
cells and only the changed nets routed. The RTL and bench changes were patches in `eco/` that make
applied to a copy under `build/eco1/src`. `make release-1.1` checks out its commit d2dcc66 under
`build/release-1.1` and runs there:

    make eco1            # release 1.0 first if absent, then map, route, final views and GDS
    make eco1-signoff    # timing reads, sign-off of signoff/dhub_eco1.toml, wiring comparison, own checks
    make eco1-handoff    # the 14 views of 1.1 in build/handoff_eco1

On a build that holds release 1.0, `make eco1` took 13 minutes and `make eco1-signoff` 29 minutes at
8 threads (run eco1). `signoff run signoff/dhub_eco1.toml --release --out build/signoff/eco1_release`
on it, at b304934, gave SIGNOFF PASS with 31 checks passed and nothing open, in 26 minutes
(`runs/release_1_1.rst`). `make eco1-handoff` wrote its 14 views in 76 s, the GDS byte-equal to
the one that DRC and LVS read. Release 1.1 was first built on an existing release 1.0 build.
`make release-1.1` then rebuilt both from an empty build at d2dcc66 (d4ee26b with one ordering fix
that an empty build needed) in 3 hours 52 minutes at 8 threads: SIGNOFF PASS with every figure of
the table above unchanged, every own check passing and the 14 views built, the DEF files of both
releases equal to the first builds' (`runs/release_1_1.rst`, section Rebuild from an empty build).

Closed in release 1.1: the undefined settings write, and the kit's extra DRC rule decks, which now
run on both releases (`runs/extra_decks.rst`). Open: the flags are off the scan chains (0.049% of
the stuck-at fault sites, bits [6:4] of a FRAMELOCK_STATUS read masked on the tester), release 1.0
keeps its 27 M2Fil.b markers, and the items of `doc/integration.rst`, section Known limits.

### Release 2.0

Release 2.0 is the current design: `make signoff` and `make handoff` on a fresh checkout build it.
It has release 1.1's pins, registers and ID, and its bench is release 1.1's, locked as it stands.
The power analysis before any change (`runs/power_analysis.rst`) measured every register group's
duty at the workload, and every group of eight or more flops that loads in under half of the
cycles sits behind a clock gate (specification, section Clock gating). The flow hangs each SRAM's
clock ahead of its read-data gate and stops when a macro clock lies below a gate, places the read
registers at their SRAM pins, and rebuilds the tree with repeaters on its long nets.

Open in release 2.0 are the items of `tb/pending`, from run gate11: the slew at panel A's SRAM
data pins, the setup goal and the own clock-slew check. The release run and the final
extra-deck run wait for a signed-off build.

## Tools

Tools the project needs, all installed on this machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python's docutils builds the documents.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, timing at the pins, packet format, SPI frame and register map.
- `doc/design_review.rst`: the review tables (DR-1 to DR-72, release 1.1 from DR-29, release 2.0 from DR-41) and the test or run covering each row.
- `doc/integration.rst`: notes for chip and board integration, and the hand-off views.
