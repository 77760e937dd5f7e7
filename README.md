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

![Floorplan after global placement: pad ring, banks A (north), B (east, below the keep-out) and C (south), power grid](runs/dhub_global_place.png)

The design is **not signed off**. The RTL passes its bench, coverage and mutation checks, and the
flow reaches placement; clock tree, routing, GDS and the whole sign-off run are open (see
`signoff/pending` and the table below).

## RTL freeze

The RTL is frozen at commit 3b2b079 (`runs/rtl_freeze.rst`). The outline is fixed by the pad ring:
a square die of 2,670 um and a core of 1,950 um, against 1,688 um for a 53% starting utilisation.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Each figure names the commit and the run that made it. Runs are recorded in `runs/`.

| target | specification | measured | run (commit) | status |
| --- | --- | --- | --- | --- |
| link throughput, nothing lost | at least 98 Mpixel/s | 99.26 Mpixel/s (`FIGURE link_mpps`) | sign-off bench, `test=workload` (8ab9c54) | met on RTL |
| bench on RTL | every run passes | 10 of 10 runs, 26 to 29 s of simulation | sign-off bench (40fead4) | met |
| coverage | 90% lines and branches | 98.1% lines, 97.2% branches | sign-off coverage (40fead4) | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (6 survivors listed in `runs/mutants.rst`) | sign-off mutants (40fead4) | met |
| core clock | 117.5 MHz (8.510 ns) at 1.08 V, 125 C, OCV 5% | not yet timed on a placed design with repair | | open |
| uncertainty, derates, port budgets | 0.25/0.05 ns, 5%, link 1.0..4.0 ns, panel 7.0/-2.0 ns into 10 pF, SPI 20 ns | in the SDC of every mode; early sign-off run | `--early` on the placed database | SDC checked, timing open |
| modes | func, shift, capture, mbist | four SDC sets | `signoff/dhub.toml` | constraints written |
| cells | about 32,000 (limit 64,000 planned) | 34,400 without ABC buffers, 44,946 with | `runs/synthesis.rst` (e9c6238) | recorded |
| outline | square, set by the 98-pad ring or 53% utilisation | die 2,670 um, core 1,950 um (pad ring; 53% would give 1,688 um) | floorplan, `runs/rtl_freeze.rst` | fixed at RTL freeze |
| keep-out | north-east fifth of the core, blocked below TopMetal2 | 390 um square, no cells or routing below TopMetal2 | `make check-floorplan` | met at placement |
| pads by edge, supplies | plan's sides, 5 VDD and 5 VSS on all edges | held by `scripts/check_floorplan.tcl` | `make check-floorplan` | met at placement |
| IR drop, current density | 1.6% at the workload power, 56% of DCCURRENTDENSITY | not run | | open |
| spare cells | every cell within 250 um of a spare group | 36 groups on a 340 um grid | placement | checked by own script (open) |
| decap | at least 8% of the standard-cell area | not inserted yet | | open |
| DRC, LVS | clean GDS with seal ring, fill and pad ring | no GDS yet | | open |

## Building and testing

The test command, run by `.ci/run`:

    make ci

It runs the installed sign-off command on the design description and bench (lock, design, bench,
coverage, mutants), the flow through global placement with its own checks (`make ci-flow`), the
early sign-off run on the placed database, and the floorplan and scan target check. Other targets:
`make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make layout-image`, and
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
