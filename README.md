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

![Routed chip of run close2 at flow d520901 after the ECO stage and fill: pad ring, banks A (north), B (east, below the keep-out) and C (south), standard cells and signal wires between them, supply nets hidden](runs/dhub_close2_final.png)

The design is **not signed off**, and no release has been made. `make signoff` from an empty build
at flow 7bade51 (run close) went through every stage, its ECO route included. The ECO stage was
then run again with two fixes at d520901 on run close's routed database (run close2,
`runs/closure_close.rst`). Its sign-off passes 27 checks, among them DRC, routing, LVS, IR drop,
setup and hold in every mode and corner, the clock checks and every own check. Two items fail by a
small amount, each on one net after the ECO's full reroute: one Metal2 antenna (ratio 293 against
200) and one slew (2.539 ns against 2.507). Both are in `signoff/pending` with their causes.

## RTL freeze

The RTL was frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). It changed once after the freeze
(efd5c5b), for the panel A pads, with the sign-off lines that called for it. The outline is fixed
by the pad ring: a square die of 2,670 um (7,128,900 um2, the die-area limit) and a core of
1,950 um, against 1,688 um for a 53% starting utilisation.

## Targets and results

Each figure names the commit and the run that made it. Runs are recorded in `runs/`. Run close is
`make signoff` from an empty build at flow 7bade51 with RTL efd5c5b. Run close2 is the ECO stage,
final, GDS and sign-off run again at d520901 on run close's routed database.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload`, run close (7bade51) | met on RTL |
| bench | every run passes on RTL and netlists | 16 of 16 bench items on RTL; gate simulation of the synthesised and final netlists passes (22 of 22 items) | run close (7bade51) | met |
| coverage | 90% lines and branches | 98.0% lines, 97.4% branches | run close (7bade51) | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 (2 survivors in `runs/mutants.rst`, one argued equivalent) | run close (7bade51) | met |
| equivalence, structure | final netlist against synthesis and RTL | pass (items under test_mode = 0) | run close (7bade51) | met |
| crossings | every crossing listed or synchronised | 15 of 15 items | run close (7bade51) | met |
| core clock, setup | 8.510 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.111 ns in func and mbist, +0.051 ns in capture (`link_data[7]` to its falling-edge register) | run close2 (d520901), `runs/close2_worst_paths.rst` | met |
| hold and removal | 0.05 ns uncertainty, slow, typical and fast corners | +0.035 ns worst, at the fast corner (shift, func, capture and mbist alike) | run close2 (d520901), `runs/close2_worst_paths.rst` | met |
| port budgets and skew | link 1.0..4.0 ns both edges, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | every port budget and skew item met; worst port skew 0.926 ns (SPI, limit 3) | run close2 (d520901) | met |
| clock slew | 150 ps at typical | 114.3 ps worst register clock pin | run close2 (d520901) | met |
| electrical limits | Liberty's and the SDC's slew, capacitance, fanout 8 on clocks too | one net over: `_73042_/Y` at 2.539 ns of slew against 2.507 at the slow corner; every other pin within (run close: every pin within); panel pads at 10 pF inside their tables, spi_miso at 9.67 pF with its 9.5 pF board load | run close2 (d520901) | open (one net) |
| cells | about 32,000 (locked plan 64,000) | 34,654 logic cells, 45,246 synthesised with ABC buffers; 48,235 placed standard cells (no fill or decap) | run close2 (d520901) | recorded |
| outline | square, set by the 98-pad ring; die area at most 7,128,900 um2 | die 2,670 um square, 7,128,900 um2; core 1,950 um | run close (7bade51), goals check | met |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or wires below TopMetal2 | floorplan check on run close (7bade51) | met |
| pads by edge, pad cells, supplies | plan's sides and pad cells, 5 VDD and 5 VSS on all edges | 80 of 80 signal ports on their planned pad cells | floorplan check on run close (7bade51) | met |
| routing, LVS | clean | 0 router violations, 0 opens and shorts; LVS 23 of 23 | run close2 (d520901) | met |
| antenna | every net within the rule | 1 net over (Metal2 ratio 293, limit 200) after the ECO's reroute; run close had 5 | run close2 (d520901) | open (one net) |
| DRC | kit deck, no waiver, with density | 0 markers on the merged GDS, density included; the extra rule decks are left out of the configuration | run close2 (d520901) | met (extra rule decks not run) |
| IR drop | 1.6% at the workload power | 0.29% VDD (3.42 mV) at the workload's 113.7 mW (72.2 mW in the pads) | run close2 (d520901) | met |
| current density | 56% of DCCURRENTDENSITY at the workload current | worst Metal1 rail segment 71.2% of that bound, every other layer at most 14.9% | own check on run close (7bade51) | met |
| spare cells | every cell within 250 um of a spare group | farthest cell 222.4 um | own check on run close (7bade51) | met |
| decap | at least 8% of the standard-cell area, spread | 251.7%; every 350 um tile with rows holds decap, the least 25.4% of its row area | own check on run close (7bade51) | met |
| scan | 16 chains, link_data in, pc_data out | 16 chains of 294 and 295 flops, shifted intact on the final netlist | own check on run close (7bade51) | met |
| reset | no control output unknown after reset | none on RTL or final netlist (Icarus, four-state) | own check on run close (7bade51) | met |
| MBIST march on the final netlist | all twelve macros at once | `test=mbist` passes in gate simulation of the final netlist | run close2 (d520901) | met |

What is closed: hold in every mode (the panel port registers now get a slow-corner pass), the one
clock pin over 150 ps (long tree nets on sg13g2_buf_16), the SRAM pin slews and loads (margins in
the global-route repair), spi_miso's load (9.5 pF, stated in the specification), capture setup
(the ECO's design pass no longer buffers a net for its antenna diodes), and the ECO route, which
converges once it starts from a full global route. What is open: one antenna net and one slew, both
from the ECO's full reroute (causes in `runs/closure_close.rst`). An incremental ECO route does
not serve this chip (the router refuses its own wires read back from the database), so the ECO
stage routes the chip again in full. The own checks' figures are those of run close; run close2's
own checks are in its record.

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

From an empty build at 8 threads on this machine (run close), synthesis to global route took 15
minutes, detailed routing 94 (26 to converge, the rest in antenna rounds), the ECO passes 7, the
ECO stage's full reroute 89 (21 to converge, the rest in antenna rounds), fill and the GDS 5,
sign-off 21 and the own checks 4: about 4 hours in all. `make handoff` built its 14 views
from run close2's final database in under 2 minutes (none of them is signed off). `python3
model/dhub_model.py skew|vectors|selftest` runs the reference model. `build/` holds every result
and is rebuilt from the committed files.

## Release

Release 1.0 has not been made. It needs a `make signoff` that gives SIGNOFF PASS, then `signoff run
signoff/dhub.toml --release --out build/signoff/release` on that database and `make handoff`. Run
close2, the latest, fails on one antenna net and one slew, both from the ECO stage's full reroute
(`runs/closure_close.rst`).

## Tools

Tools the project needs, all installed on this machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python's docutils builds the documents.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, timing at the pins, packet format, SPI frame and register map.
- `doc/design_review.rst`: the review tables (DR-1 to DR-28) and the test or run covering each row.
- `doc/integration.rst`: notes for chip and board integration, and the hand-off views.
