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

![Routed chip of run base (flow 10ca470): pad ring, banks A (north), B (east, below the keep-out) and C (south), standard cells and signal wires between them, supply nets hidden](runs/dhub_base_final.png)

The design is **not signed off**. The flow takes the chip to a routed, filled GDS with seal ring and
pad ring (run `base`), and the first whole sign-off run on it passes the function, logic, layout,
power, IR drop and LVS checks; setup, hold and removal slack, clock skew and slew at the ports,
electrical limits and the kit's density rules are still open, each in `signoff/pending` with its
figure. `runs/base_signoff.rst` has the details. The first whole run's DRC extra rules had not ended
after two hours, so that run has no verdict line; the configuration now leaves the extra rule decks
out, as a release run does. Run base was made at flow commit 10ca470. The committed flow has since
changed the hold repair (by mode and corner, `runs/hold_decap_rebuild.rst`), the decap and fill for
the density rules, the TopMetal1 strap pitch, the clock balancing and the signal layers, and adds a
post-route ECO stage. `make signoff` therefore rebuilds the chip from the floorplan. That rebuild
routed in detail with no router or antenna violation (`runs/hold_decap_rebuild.rst`), but its ECO
stage, GDS and sign-off run have not run, so no sign-off run of the committed flow exists yet.

## RTL freeze

The RTL is frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). The outline is fixed by the pad ring:
a square die of 2,670 um and a core of 1,950 um, against 1,688 um for a 53% starting utilisation.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Each figure names the commit and the run that made it. Runs are recorded in `runs/`.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload` (40fead4) | met on RTL |
| bench | every run passes on RTL and netlists | 10 of 10 runs on RTL; gate simulation of the synthesised and final netlists passes | sign-off run of run base (10ca470) | met |
| coverage | 90% lines and branches | 98.1% lines, 97.2% branches | sign-off coverage (40fead4) | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (6 survivors listed in `runs/mutants.rst`) | sign-off mutants (40fead4) | met |
| equivalence, structure, crossings | final netlist against synthesis and RTL | pass (items under test_mode = 0) | sign-off run of run base (10ca470) | met |
| core clock, setup | 8.510 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | placed WNS +0.053 ns (func, mbist); routed -0.453 ns in sign-off (8 MBIST compare endpoints) | runs a55df1f and base (10ca470) | open |
| hold and removal | 0.05 ns uncertainty, slow and fast corners | run base: -0.028 ns fast, -0.713 ns removal spi_cs_n to MISO; run func: removal met, hold -0.050 ns fast (5 SRAM address pins) | sign-off of run base; sign-off timing groups of run func (cf12e28), see `runs/hold_decap_rebuild.rst` | open |
| port budgets and skew | link 1.0..4.0 ns both edges, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | all port budgets met in func; link capture registers 0.686 ns from their mean (limit 0.6); clock balancing for it in the flow, not signed off | sign-off timing groups of run func (cf12e28) | open |
| modes | func, shift, capture, mbist | four SDC sets, every mode timed at every corner | sign-off run of run base, capture re-timed (see `runs/base_capture_bound.rst`) | capture setup -2.04 ns open |
| cells | about 32,000 (locked plan 64,000) | 34,400 without ABC buffers, 45,108 with | sign-off size check | recorded (see `signoff/pending`) |
| outline | square, set by the 98-pad ring or 53% utilisation | die 2,670 um, core 1,950 um (pad ring; 53% would give 1,688 um) | `runs/rtl_freeze.rst` | fixed at RTL freeze |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or wires below TopMetal2 | `make check-floorplan` on the final database (5746047) | met |
| pads by edge, supplies | plan's sides, 5 VDD and 5 VSS on all edges | held by `scripts/check_floorplan.tcl` | `make check-floorplan` (5746047) | met |
| routing, antenna, LVS | clean | 0 router violations, 0 antenna violations, LVS passes | sign-off run of run base | met |
| IR drop | 1.6% at the workload power | 0.45% VDD, 0.34% VSS at 51.9 mW, fed at the pads | sign-off run of run base | met |
| current density | 56% of DCCURRENTDENSITY at the workload current | one VDD Metal1 rail segment at 120% of that bound, every other layer under 20%; TopMetal1 straps now every 40 um, not measured | `make own-checks` on run base | open |
| spare cells | every cell within 250 um of a spare group | 49 groups, farthest cell 222 um | `make own-checks` on run base | met |
| decap | at least 8% of the standard-cell area, spread | run base: 8.40%, one 350 um tile beside the keep-out without decap; the flow now fills every row gap with decap (246% in the rebuild), not measured | `make own-checks` on run base | open |
| scan | 16 chains, pa_data in, pc_data out | 16 chains of 294 and 295 flops, shifted intact on the final netlist | `make own-checks` on run base | met |
| reset | no control output unknown after reset | none on RTL or final netlist (Icarus, four-state) | `make own-checks` on run base | met |
| DRC | kit deck, no waiver, with density | run base: density low on Activ, GatPoly and Metal2, two TopMetal2 spacing markers; trial GDS of the rebuild: density deck clean (Activ 39.8%, GatPoly 18.8%, Metal2 46.7%); extra rule decks left out | sign-off of run base; kit density deck on the trial (0baac1a), see `runs/hold_decap_rebuild.rst` | open |

## Building and testing

The test command, run by `.ci/run`:

    make ci

It runs the installed sign-off command on the design description and bench (lock, design, bench,
coverage, mutants), the flow through global placement with its own checks (`make ci-flow`), the
early sign-off run on the placed database, and the floorplan and scan target check. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` (seal ring, fill and pad
ring merged), `make signoff` (the whole sign-off run and `make own-checks`, hours), `make check-floorplan`, and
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
