# Zofingen-DHUB

Zofingen-DHUB is a three-panel automotive display framelock hub, built as a full chip in IHP SG13G2.
It receives a 16-bit DDR source-synchronous link at 50 MHz from the head unit's deserializer, checks
each packet's header and CRC-16, and writes each virtual channel's lines into a ring of four
512x32 SRAMs per panel. A PI loop on each bank's fill steers a 32-bit phase accumulator that
regenerates the panel's pixel cadence, and a framelock controller starts all three panels' frames on
one shared vsync. Each panel port is 16-bit SDR data plus DE with a forwarded clock at half the
117.5 MHz core clock. An SPI register port, memory BIST over all twelve macros and scan test
complete the chip: 98 pads, twelve RM_IHPSG13_1P_512x32_c2_bm_bist macros and about 34,400
standard cells after synthesis.

![Routed chip of run base at flow 2f196c0 after the ECO stage and fill: pad ring, banks A (north), B (east, below the keep-out) and C (south), standard cells and signal wires between them, supply nets hidden](runs/dhub_base_eco_final.png)

The design is **not signed off**. `make signoff` at flow commit 2f196c0 took the chip from its
placement through the clock tree, routing, the post-route ECO stage, fill and the merged GDS (seal
ring, fill, pad ring) and ran the whole sign-off in every mode at every corner (run base,
`runs/eco_signoff.rst`). Setup, hold, recovery and removal pass in func, shift, capture and mbist at
the slow, typical and fast corners (worst setup +0.112 ns, worst hold +0.036 ns), as do every clock
item, the kit's DRC decks with density, routing, antenna, LVS, IR drop, power, equivalence and the
gate-level bench. Two items stay open, each in `signoff/pending` with its figure: the 18 panel A
pads' outside pins see 10.29 pF against the 10 pF end of the kit's pad tables (no pad of the kit is
characterised beyond 10 pF), and one Metal1 rail segment under two large clock buffers carries 139%
of the current-density bound (the project's own check). The kit's extra rule decks are left out of
the configuration, as a release run does (they had not ended after two hours on an earlier run).

## RTL freeze

The RTL is frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). The outline is fixed by the pad ring:
a square die of 2,670 um and a core of 1,950 um, against 1,688 um for a 53% starting utilisation.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Each figure names the commit and the run that made it. Runs are recorded in `runs/`.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload` (40fead4) | met on RTL |
| bench | every run passes on RTL and netlists | 10 of 10 runs on RTL; gate simulation of the synthesised and final netlists passes (20 of 20 items) | sign-off run of run base (2f196c0) | met |
| coverage | 90% lines and branches | 97.8% lines, 97.2% branches | sign-off run of run base (2f196c0) | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (6 survivors listed in `runs/mutants.rst`) | sign-off run of run base (2f196c0) | met |
| equivalence, structure, crossings | final netlist against synthesis and RTL | pass (items under test_mode = 0) | sign-off run of run base (2f196c0) | met |
| core clock, setup | 8.510 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | routed +0.238 ns in func and mbist, +0.112 ns in capture (link_data to a falling-edge capture register) | sign-off run of run base (2f196c0), `runs/base_eco_worst_paths.rst` | met |
| hold and removal | 0.05 ns uncertainty, slow and fast corners | +0.036 ns at the fast corner in func, shift and capture (writer to SRAM A_DIN), +0.064 ns in mbist; typical corner met too; removal met | sign-off run of run base (2f196c0) | met |
| port budgets and skew | link 1.0..4.0 ns both edges, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | every port budget met in every mode; every clock item of sign-off passes: link capture registers 0.358 ns from their mean at slow (limit 0.6), shift-mode port registers 0.775 ns (limit 1.2), clock-pin slew 74 ps at typical | sign-off run of run base (2f196c0) | met |
| modes | func, shift, capture, mbist | four SDC sets, every mode timed at every corner, all met | sign-off run of run base (2f196c0) | met |
| electrical limits | Liberty's and the SDC's slew, capacitance, fanout 8 on clocks too | every pin met except the 18 panel A pads' outside pins, 10.29 pF against the 10 pF end of the kit's tables (every bidirectional pad of the kit is characterised to 10 pF only; the board's 10 pF adds to the pad's 0.27 pF) | sign-off run of run base (2f196c0) | open |
| cells | about 32,000 (locked plan 64,000) | 34,437 logic cells, 44,850 synthesised with ABC buffers; 47,465 placed standard cells after repair, hold buffers, spares and diodes (no fill or decap) | sign-off run of run base (2f196c0) | recorded (see `signoff/pending`) |
| outline | square, set by the 98-pad ring or 53% utilisation | die 2,670 um, core 1,950 um (pad ring; 53% would give 1,688 um) | `runs/rtl_freeze.rst` | fixed at RTL freeze |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or wires below TopMetal2 | `make own-checks` (floorplan check) on run base (2f196c0) | met |
| pads by edge, supplies | plan's sides, 5 VDD and 5 VSS on all edges | held by `scripts/check_floorplan.tcl` | `make own-checks` (floorplan check) on run base (2f196c0) | met |
| routing, antenna, LVS | clean | global route without overflow, 0 router violations, 0 antenna violations, LVS passes | sign-off run of run base (2f196c0) | met |
| IR drop | 1.6% at the workload power | 0.36% VDD (4.33 mV), 0.28% VSS, at the core supply's 52.3 mW of the workload's 133.2 mW (80.8 mW of it in the pads), fed at the pads | sign-off run of run base (2f196c0) | met |
| current density | 56% of DCCURRENTDENSITY at the workload current | one VSS Metal1 rail segment at 139% of that bound, under two sg13g2_buf_16 clock buffers; every other layer at most 18.8% | `make own-checks` on run base (2f196c0) | open |
| spare cells | every cell within 250 um of a spare group | 49 groups, farthest cell 224.9 um (233.1 um by the floorplan check's own measure) | `make own-checks` on run base (2f196c0) | met |
| decap | at least 8% of the standard-cell area, spread | 240.9% of the standard-cell area; every 350 um tile with rows holds decap, the least 21.8% of its row area | `make own-checks` on run base (2f196c0) | met |
| scan | 16 chains, pa_data in, pc_data out | 16 chains of 294 and 295 flops, shifted intact on the final netlist | `make own-checks` on run base (2f196c0) | met |
| reset | no control output unknown after reset | none on RTL or final netlist (Icarus, four-state) | `make own-checks` on run base (2f196c0) | met |
| DRC | kit deck, no waiver, with density | 0 markers on the merged GDS, density included; the extra rule decks are left out of the configuration | sign-off run of run base (2f196c0) | met (extra rule decks not run) |

## Building and testing

The test command, run by `.ci/run`:

    make ci

It runs the installed sign-off command on the design description and bench (lock, design, bench,
coverage, mutants), the flow through global placement with its own checks (`make ci-flow`), the
early sign-off run on the placed database, and the floorplan and scan target check. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` (seal ring, fill and pad
ring merged), `make signoff` (the whole sign-off run and `make own-checks`: scan shift, reset, current density, spare distance, decap share and the floorplan check; about three and a half hours from the placement at 8 threads on this machine, most of it in the two detailed routes; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), `make check-floorplan`, and
`python3 model/dhub_model.py skew|vectors|selftest` for the reference model. `build/` holds every
result and is rebuilt from the committed files.

Tools the project needs, all installed on this machine: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. Python's docutils builds the documents.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and derived sizes.
- `doc/interface.rst`: ports, timing at the pins, packet format, SPI frame and register map.
- `doc/design_review.rst`: the review table (DR-1 to DR-16) and the test or run covering each row.
- `doc/integration.rst`: notes for chip integration.
