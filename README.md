# Zofingen-DHUB

Zofingen-DHUB is a three-panel automotive display framelock hub, built as a full chip in IHP SG13G2.
It receives a 16-bit DDR source-synchronous link at 50 MHz from the head unit's deserializer, checks
each packet's header and CRC-16, and writes each virtual channel's lines into a ring of four
512x32 SRAMs per panel. A PI loop on each bank's fill steers a 32-bit phase accumulator that
regenerates the panel's pixel cadence, and a framelock controller starts all three panels' frames on
one shared vsync. Each panel port is 16-bit SDR data plus DE with a forwarded clock at half the
117.5 MHz core clock. An SPI register port, memory BIST over all twelve macros and scan test
complete the chip: 98 pads, twelve RM_IHPSG13_1P_512x32_c2_bm_bist macros and about 34,700
logic cells after synthesis.

![Routed chip of run preeco at flow af633bb (the closure rebuild's database before its ECO stage) after fill: pad ring, banks A (north), B (east, below the keep-out) and C (south), standard cells and signal wires between them, supply nets hidden](runs/dhub_preeco_final.png)

The design is **not signed off**, and no release has been made. `make signoff` at flow af633bb
rebuilt the chip from an empty build with every closure fix (run base, `runs/closure_rebuild.rst`):
all 18 panel A pads are now output pads (sg13g2_IOPadOut16mA), with the scan inputs on `link_data`
and the scan enable on `link_ctl`, and the clock tree and the TopMetal1 straps were changed for the
rail current. Its post-route ECO stage routed the chip again in full and stopped at 27 router
violations, so run base never reached sign-off. The database routed before the ECO stage was
signed off as run preeco. Its DRC, routing, LVS, IR drop, current density, scan shift and every
setup check pass. Four items fail: the hold and SRAM pin slews that the ECO repairs, one clock pin
at 164.6 ps, and the spi_miso pad at 10.17 pF against its 10 pF tables. Each item is in
`signoff/pending` with its figure and cause.

## RTL freeze

The RTL was frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). It changed once after the freeze
(efd5c5b), for the panel A pads, with the sign-off lines that called for it. The outline is fixed
by the pad ring: a square die of 2,670 um (7,128,900 um2, the die-area limit) and a core of
1,950 um, against 1,688 um for a 53% starting utilisation.

## Targets and results

Each figure names the commit and the run that made it. Runs are recorded in `runs/`. Run preeco
is the closure rebuild's routed database before the ECO stage (flow af633bb, RTL efd5c5b), signed
off in full. Run base at 2f196c0 is the previous design, with bidirectional panel A pads.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload`, run preeco (af633bb) | met on RTL |
| bench | every run passes on RTL and netlists | 11 of 11 runs on RTL; gate simulation of the synthesised and final netlists passes (22 of 22 items) | run preeco (af633bb, bench at 0baea51) | met |
| coverage | 90% lines and branches | 98.0% lines, 97.4% branches | run preeco (af633bb) | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (2 survivors in `runs/mutants.rst`, one argued equivalent) | run preeco (af633bb) | met |
| equivalence, structure | final netlist against synthesis and RTL | pass (items under test_mode = 0) | run preeco (af633bb) | met |
| crossings | every crossing listed or synchronised | 11 of 14 in run preeco: link_data taken for an asynchronous input; listed since, 15 of 15 on the same database (`--only crossings`) | run preeco (af633bb), configuration 08ce651 | met on rerun of the check |
| core clock, setup | 8.510 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.154 ns in func and mbist, +0.012 ns in capture (SPI address to read value) | run preeco (af633bb), `runs/preeco_worst_paths.rst` | met |
| hold and removal | 0.05 ns uncertainty, slow and fast corners | -0.310 ns at the slow corner in func and mbist, 3 endpoints (no ECO); shift and capture +0.030 ns | run preeco (af633bb), `runs/preeco_worst_paths.rst` | open (ECO stage) |
| port budgets and skew | link 1.0..4.0 ns both edges, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | every port budget and skew item met; worst port skew item 0.933 ns | run preeco (af633bb) | met |
| clock slew | 150 ps at typical | 164.6 ps on one register's clock pin, 4,807 of 4,808 pins within | run preeco (af633bb) | open |
| electrical limits | Liberty's and the SDC's slew, capacitance, fanout 8 on clocks too | no panel pad outside its tables; spi_miso's tristate pad at 10.17 pF (tables end at 10 pF); 34 SRAM input slews and SRAM output loads before the ECO | run preeco (af633bb) | open |
| cells | about 32,000 (locked plan 64,000) | 34,654 logic cells, 45,246 synthesised with ABC buffers; 48,070 placed standard cells before the ECO (no fill or decap) | run preeco (af633bb) | recorded |
| outline | square, set by the 98-pad ring; die area at most 7,128,900 um2 | die 2,670 um square, 7,128,900 um2; core 1,950 um | run preeco (af633bb), goals check | met |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or wires below TopMetal2 | floorplan check on run preeco (af633bb) | met |
| pads by edge, pad cells, supplies | plan's sides and pad cells, 5 VDD and 5 VSS on all edges | 80 of 80 signal ports on their planned pad cells (check of 14b6bfc on run preeco's final database) | floorplan check on run preeco (af633bb) | met |
| routing, antenna, LVS | clean | run preeco: 0 router violations, antenna and LVS pass. Run base's ECO route: 27 router violations left | run preeco and run base (af633bb) | open (ECO route) |
| DRC | kit deck, no waiver, with density | 0 markers on the merged GDS, density included; the extra rule decks are left out of the configuration | run preeco (af633bb) | met (extra rule decks not run) |
| IR drop | 1.6% at the workload power | 0.29% VDD (3.47 mV) at the workload's 113.3 mW (72.3 mW in the pads) | run preeco (af633bb) | met |
| current density | 56% of DCCURRENTDENSITY at the workload current | worst Metal1 rail segment 60.9% of that bound (was 139% at 2f196c0), every other layer at most 14.7% | own check on run preeco (af633bb) | met |
| spare cells | every cell within 250 um of a spare group | farthest cell 219.1 um | own check on run preeco (af633bb) | met |
| decap | at least 8% of the standard-cell area, spread | 252.9%; every 350 um tile with rows holds decap, the least 26.1% of its row area | own check on run preeco (af633bb) | met |
| scan | 16 chains, link_data in, pc_data out | 16 chains of 294 and 295 flops, shifted intact on the final netlist | own check on run preeco (af633bb) | met |
| reset | no control output unknown after reset | none on RTL or final netlist (Icarus, four-state) | own check on run preeco (af633bb) | met |
| MBIST march on the final netlist | all twelve macros at once | `test=mbist` passes in gate simulation of the final netlist | run preeco (af633bb) | met on the pre-ECO netlist |

What is closed: the panel pads inside their tables (DR-17), the rail current under the clock tree,
the six mutant survivors (four caught, one argued equivalent, one out of the bench's reach), the
die-area goal and the locked-cells row. What is open: the ECO route (`runs/closure_rebuild.rst`
gives its cause), and with it the hold and SRAM pin items, the one clock pin, and spi_miso's load
against the kit's tristate pad tables. An incremental ECO route was tried and does not serve this
chip (the router refuses its own wires read back from the database).

## Building and testing

The test command, run by `.ci/run`:

    make ci

It runs the installed sign-off command on the design description and bench (lock, design, bench,
coverage, mutants), the flow through global placement with its own checks (`make ci-flow`), the
early sign-off run on the placed database, and the floorplan and scan target check.

Other targets:

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the flow up to that stage; a stage is redone when its inputs' content changes |
| `make signoff` | every stage from synthesis to the merged GDS (seal ring, fill, pad ring), the whole sign-off run and `make own-checks` (scan shift, reset, current density, spare distance, decap share, floorplan check); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff` from the final database: merged GDS, LEF abstract, Liberty models of the ports at three corners in func, netlists plain and with supplies, SPEF per corner and SDC per mode (`doc/integration.rst`) |
| `make check-floorplan`, `make timing` | the floorplan and scan targets on a database; timing of one mode at one corner a session |

From an empty build at 8 threads on this machine, synthesis to global route takes about 15
minutes, the first detailed route 76, the ECO passes 9, and the ECO stage's full reroute 78 plus
its antenna rounds. Sign-off takes about 32 minutes and the own checks 5. `make handoff` took
about 5 minutes on run preeco's database (`make handoff FLOW_VARIANT=preeco`). `python3
model/dhub_model.py skew|vectors|selftest` runs the reference model. `build/` holds every result
and is rebuilt from the committed files.

## Release

Release 1.0 has not been made. It needs a `make signoff` that gives SIGNOFF PASS, then `signoff run
signoff/dhub.toml --release --out build/signoff/release` on that database and `make handoff`. The
ECO route has to converge first (`runs/closure_rebuild.rst`).

## Tools

Tools the project needs, all installed on this machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python's docutils builds the documents.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, timing at the pins, packet format, SPI frame and register map.
- `doc/design_review.rst`: the review tables (DR-1 to DR-28) and the test or run covering each row.
- `doc/integration.rst`: notes for chip and board integration, and the hand-off views.
