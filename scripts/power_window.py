import json
import math
import os
import re
import statistics
import subprocess
import sys
import tomllib

from duty import CELLS

# Run as: python3 scripts/power_window.py OUT_DIR [CONFIG], from the project's root (CONFIG: signoff/dhub_peak.toml).

LINK_PERIOD_NS = 20.0
CORE_PERIOD_NS = 8.510
UNITS = ("u_writer", "u_reader", "u_loop", "u_phase", "u_timing", "u_bank", "u_port_out", "u_reg_file", "u_cdc_fifo",
         "u_pkt_parser", "u_link_rx", "u_spi_slave", "u_mbist", "u_framelock", "u_test_ctrl")
OUTPUTS = ("irq", "pa_clk", "pa_de", "pa_data", "pb_clk", "pb_de", "pb_data", "pc_clk", "pc_de", "pc_data", "spi_miso")
INPUTS = ("clk", "rst_n", "test_mode", "link_clk", "link_ctl", "link_data", "spi_sclk", "spi_cs_n", "spi_mosi")
WATCHED = ("link_ctl", "pa_de", "pb_de", "pc_de")

# Run gate5's whole-run power by group in mW (runs/signoff.csv and run gate5's record for the chip
# and the clock network, run gate4's record for the other groups, which gate5's record does not split).
CLOCK_NETWORK_MW = 16.6
REGISTERS_MW = 6.396
LOGIC_MW = 2.371
MACROS_MW = 0.322
PADS_MW = 72.230
PADS_SWITCHING_SHARE = 63.596 / 72.248

# Release 1.0's power analysis: 3.34 uW per sink in the leaf buffers and 5.07 uW of register
# internal power per free-running flop, both at the core clock.
LEAF_FJ_PER_EDGE = 3.34e-6 / 117.5e6 * 1e15
REGISTER_FJ_PER_EDGE = 5.07e-6 / 117.5e6 * 1e15


def fail(message):
    print(f"power-window: FAIL: {message}")
    sys.exit(1)


def unit_of(path):
    parts = re.split(r"\.(?![^\[]*\])", path)[:-1]
    for part in reversed(parts):
        if part in UNITS:
            return part
    return "other"


# ELABORATION
def elaborate(out):
    design = json.load(open("design.json"))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                 f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
    flat = os.path.join(out, "flat.json")
    script = "; ".join([f"read_liberty -lib {path}" for path in libraries] +
                       [f"read_slang --top {design['top']} {' '.join(design['files'])}", f"hierarchy -top {design['top']}",
                        "proc", "flatten", "memory_map", "opt_clean", f"write_json {flat}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return design, json.load(open(flat))["modules"][design["top"]]


def unpacked_arrays():
    arrays = {}
    declaration = re.compile(r"^\s*(?:logic|reg|wire|bit)\b[^;=]*?\b([a-z_]\w*)\s*((?:\[[^\]]+\]\s*)+)[;=]", re.M)
    for path in json.load(open("design.json"))["files"]:
        for name, dimensions in declaration.findall(open(path).read()):
            arrays[name] = [int(size) for size in re.findall(r"\[(\d+)\]", dimensions)]
    return arrays


def elements(name, width, arrays):
    sizes = arrays.get(name.rsplit(".", 1)[-1])
    if not sizes:
        return [(name, width)]
    found = [name]
    for size in sizes:
        found = [f"{prefix}[{k}]" for prefix in found for k in range(size)]
    return [(element, width // len(found)) for element in found]


def collect(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), -item[0].count("."))):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    # Flops by clock net and unit
    clocks = {}
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            width = cell["parameters"]["WIDTH"]
            width = int(width, 2) if isinstance(width, str) else width
            key = (names[cell["connections"]["CLK"][0]], unit_of(names.get(cell["connections"]["Q"][0], "other.$")))
            clocks[key] = clocks.get(key, 0) + width

    # Memory enables
    macros = []
    for name, cell in module["cells"].items():
        if cell["type"].startswith("RM_"):
            macros.append((name, names[cell["connections"]["A_CLK"][0]], names[cell["connections"]["A_MEN"][0]]))

    # Register outputs
    signals = {}
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            for bit in cell["connections"]["Q"]:
                name = names.get(bit, "$")
                if "$" not in name:
                    signals[name] = len(module["netnames"][name]["bits"])
    arrays = unpacked_arrays()
    signals = [element for name, width in sorted(signals.items()) for element in elements(name, width, arrays)]
    return clocks, macros, signals


# PROBE
def probe_text(clocks, macros, signals):
    top = "dhub_tb.dut"
    clocks = sorted({clock for clock, _ in clocks})
    units = sorted({unit_of(name) for name, _ in signals})
    pins = OUTPUTS + INPUTS
    lines = ["`timescale 1ns/1ps", "module power_probe;", "",
             "  real from_ns = -1.0;",
             "  real to_ns = -1.0;",
             "  initial begin",
             "    void'($value$plusargs(\"window_from_ns=%f\", from_ns));",
             "    void'($value$plusargs(\"window_to_ns=%f\", to_ns));",
             "  end",
             "  function automatic bit in_window();",
             "    return $realtime >= from_ns && $realtime < to_ns;",
             "  endfunction", "",
             f"  longint edges [{len(clocks)}][2];",
             f"  longint accesses [{len(macros)}][2];",
             f"  longint toggles [{len(units)}][2];",
             f"  longint pin_toggles [{len(pins)}][2];",
             "  longint delta;",
             "  longint pin_delta;", ""]

    # Clock edges
    lines.append("  // CLOCK EDGES")
    for index, clock in enumerate(clocks):
        lines.append(f"  always @(posedge {top}.{clock}) begin edges[{index}][0]++; if (in_window()) edges[{index}][1]++; end")
    lines.append("")

    # Macro accesses
    lines.append("  // MACRO ACCESSES")
    for index, (_, clock, enable) in enumerate(macros):
        lines.append(f"  always @(posedge {top}.{clock}) if ({top}.{enable}) begin accesses[{index}][0]++; "
                     f"if (in_window()) accesses[{index}][1]++; end")
    lines.append("")

    # Register toggles, sampled at each core clock edge
    lines.append("  // REGISTER TOGGLES")
    for index, (name, width) in enumerate(signals):
        lines.append(f"  logic [{width - 1}:0] last_{index};")
    lines.append(f"  always @(posedge {top}.clk) begin")
    for index, (name, width) in enumerate(signals):
        unit = units.index(unit_of(name))
        lines.append(f"    delta = $countones({top}.{name} ^ last_{index}); last_{index} = {top}.{name}; "
                     f"toggles[{unit}][0] += delta; if (in_window()) toggles[{unit}][1] += delta;")
    lines.append("  end")
    lines.append("")

    # Pins
    lines.append("  // PINS")
    for index, pin in enumerate(pins):
        lines.append(f"  logic [$bits({top}.{pin}) - 1:0] pin_last_{index} = '0;")
        lines.append(f"  always @({top}.{pin}) begin pin_delta = $countones({top}.{pin} ^ pin_last_{index}); "
                     f"pin_last_{index} = {top}.{pin}; pin_toggles[{index}][0] += pin_delta; "
                     f"if (in_window()) pin_toggles[{index}][1] += pin_delta; end")
    for pin in WATCHED:
        lines.append(f"  always @({top}.{pin}) $display(\"PIN {pin} %0d %0.3f\", {top}.{pin}, $realtime);")
    lines.append("")

    lines.append("  final begin")
    lines.append("    $display(\"END %0.3f\", $realtime);")
    for kind, count in (("edges", len(clocks)), ("accesses", len(macros)), ("toggles", len(units)),
                        ("pin_toggles", len(pins))):
        lines.append(f"    for (int i = 0; i < {count}; i++) $display(\"COUNT {kind} %0d %0d %0d\", i, "
                     f"{kind}[i][0], {kind}[i][1]);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind dhub_tb power_probe u_power_probe();")
    return "\n".join(lines) + "\n", clocks, units, pins


def build(out, design, probe):
    bench = design["bench"]
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    probe_path = os.path.join(out, "power_probe.sv")
    sources = [os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), os.path.join(out, "cells.sv")]
    sources += design["files"] + bench["files"] + [probe_path]
    headers = [os.path.join(folder, name) for folder in bench["inc"] for name in os.listdir(folder)]

    # The C++ build takes about five minutes, so an unchanged probe over unchanged sources is not built again.
    binary = os.path.join(out, "obj", "bench")
    if os.path.isfile(binary) and os.path.isfile(probe_path) and open(probe_path).read() == probe and \
            all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources[:-1] + headers):
        return
    with open(probe_path, "w") as handle:
        handle.write(probe)
    with open(os.path.join(out, "cells.sv"), "w") as handle:
        handle.write(CELLS)
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", os.path.join(out, "obj"), "--cc", "--main", "--exe", "--top-module", bench["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4"]
    command += ["-I" + name for name in bench["inc"]] + ["-Irtl"] + sources
    make = ["make", "-s", "-C", os.path.join(out, "obj"), "-f", f"V{bench['top']}.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    with open(os.path.join(out, "build.log"), "w") as log:
        for step in (command, make):
            if subprocess.run(step, stdout=log, stderr=subprocess.STDOUT).returncode:
                fail(f"the probe bench does not build, see {os.path.join(out, 'build.log')}")


def run(out, name, window=None):
    command = [os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={CORE_PERIOD_NS:g}"]
    if window:
        command += [f"+window_from_ns={window[0]:.3f}", f"+window_to_ns={window[1]:.3f}"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, name), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode or "BENCH PASS" not in result.stdout.splitlines():
        fail(f"the workload run did not pass, see {os.path.join(out, name)}")
    counts = {}
    for kind, index, whole, inside in re.findall(r"^COUNT (\w+) (\d+) (\d+) (\d+)$", result.stdout, re.M):
        counts.setdefault(kind, {})[int(index)] = (int(whole), int(inside))
    end = float(re.search(r"^END ([\d.]+)$", result.stdout, re.M).group(1))
    events = {pin: [] for pin in WATCHED}
    for pin, level, time in re.findall(r"^PIN (\w+) (\d) ([\d.]+)$", result.stdout, re.M):
        events[pin].append((float(time), int(level)))
    return counts, end, events


# PIN WINDOWS
def pulses(events, end):
    found, rise = [], None
    for time, level in events:
        if level and rise is None:
            rise = time
        elif not level and rise is not None:
            found.append((rise, time))
            rise = None
    if rise is not None:
        found.append((rise, end))
    return found


def runs(intervals, gap):
    joined = []
    for start, stop in intervals:
        if joined and start - joined[-1][1] <= gap:
            joined[-1] = (joined[-1][0], stop)
        else:
            joined.append((start, stop))
    return joined


def full_rate_windows(events, end):
    packets = pulses(events["link_ctl"], end)
    link = runs(packets, 1.5 * LINK_PERIOD_NS)
    streams = []
    for pin in WATCHED[1:]:
        # DE pulses less than 1 us apart make one line, and a panel streams while its lines follow
        # one another at the usual blank.
        lines = runs(pulses(events[pin], end), 1000.0)
        blanks = [after[0] - before[1] for before, after in zip(lines, lines[1:])]
        streams.append(runs(lines, 1.5 * statistics.median(blanks)))
    windows = []
    for start, stop in link:
        for panel in streams:
            overlap = [(max(start, first), min(stop, last)) for first, last in panel if first < stop and last > start]
            start, stop = overlap[0] if overlap else (0.0, 0.0)
        if stop > start:
            windows.append((start, stop))
    return packets, windows


def link_busy(packets, start, stop):
    return sum(max(0.0, min(stop, last) - max(start, first)) for first, last in packets) / (stop - start)


# ESTIMATE
def rates(counts, flops, clocks, units, pins, length, column):
    edges = {}
    for (clock, unit), count in flops.items():
        edges[unit] = edges.get(unit, 0.0) + count * counts["edges"][clocks.index(clock)][column] / length
    toggles = {unit: counts["toggles"][index][column] / length for index, unit in enumerate(units)}
    accesses = sum(whole_and_window[column] for whole_and_window in counts["accesses"].values()) / length
    outputs = sum(counts["pin_toggles"][index][column] for index, pin in enumerate(pins) if pin in OUTPUTS) / length
    every_pin = sum(pair[column] for pair in counts["pin_toggles"].values()) / length
    return edges, toggles, accesses, outputs, every_pin


# The leaf buffers' share of the clock network follows the flop clock edges, and the rest of the tree
# runs at every edge. Logic follows the register toggles, macros their accesses, and pad switching the
# output toggles.
def estimate(whole, window):
    edge_ratio = sum(window[0].values()) / sum(whole[0].values())
    leaf_mw = LEAF_FJ_PER_EDGE * sum(whole[0].values()) * 1e-3
    groups = {
        "clock network": (CLOCK_NETWORK_MW, CLOCK_NETWORK_MW - leaf_mw + leaf_mw * edge_ratio),
        "registers": (REGISTERS_MW, REGISTERS_MW * edge_ratio),
        "logic": (LOGIC_MW, LOGIC_MW * sum(window[1].values()) / sum(whole[1].values())),
        "macros": (MACROS_MW, MACROS_MW * window[2] / whole[2]),
    }
    core = tuple(sum(pair[k] for pair in groups.values()) for k in (0, 1))
    pads = (PADS_MW, PADS_MW * (PADS_SWITCHING_SHARE * window[3] / whole[3] + (1 - PADS_SWITCHING_SHARE) * window[4] / whole[4]))
    groups["core"] = core
    groups["pads"] = pads
    groups["chip"] = (core[0] + pads[0], core[1] + pads[1])
    return groups, leaf_mw


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    design, module = elaborate(out)
    flops, macros, signals = collect(module)
    probe, clocks, units, pins = probe_text(flops, macros, signals)
    build(out, design, probe)

    # Full rate with every panel streaming
    counts, end, events = run(out, "whole.log")
    packets, windows = full_rate_windows(events, end)
    if not windows:
        fail("no span with the link at full rate and all three panels streaming")
    print(f"workload run: {end:.3f} ns, link busy {100 * link_busy(packets, 0.0, end):.2f}% "
          f"({len(packets)} packets, {sum(last - first for first, last in packets) / 1000:.1f} us)")

    # Each window against the whole run
    whole = rates(counts, flops, clocks, units, pins, end, 0)
    results = []
    for number, (start, stop) in enumerate(windows, 1):
        counts_in, _, _ = run(out, f"window{number}.log", (start, stop))
        inside = rates(counts_in, flops, clocks, units, pins, stop - start, 1)
        groups, leaf_mw = estimate(whole, inside)
        results.append((groups["chip"][1], number, start, stop, inside, groups, leaf_mw))
        print(f"window {number}: {start:.3f} to {stop:.3f} ns ({(stop - start) / 1000:.1f} us), "
              f"link busy {100 * link_busy(packets, start, stop):.2f}%, core {groups['core'][1]:.2f} mW, "
              f"chip {groups['chip'][1]:.2f} mW")

    # Peak window
    _, number, start, stop, inside, groups, leaf_mw = max(results)
    print(f"\npeak window {number}: power.from_ns = {math.ceil(start)}, power.to_ns = {math.floor(stop)}")
    print(f"leaf clock buffers at whole run (model) {leaf_mw:.2f} mW; registers by model "
          f"{REGISTER_FJ_PER_EDGE * sum(whole[0].values()) * 1e-3:.2f} mW against {REGISTERS_MW} mW recorded")
    print(f"\n{'group':<16}{'whole run (mW)':>16}{'window (mW)':>14}{'ratio':>8}")
    for name, (before, after) in groups.items():
        print(f"{name:<16}{before:>16.2f}{after:>14.2f}{after / before:>8.3f}")
    print(f"\n{'unit':<14}{'flop edges':>12}{'toggles':>10}   (window over whole run, per unit time)")
    for unit in sorted(set(whole[0]) | set(whole[1])):
        edge = inside[0].get(unit, 0.0) / whole[0][unit] if whole[0].get(unit) else float("nan")
        toggle = inside[1].get(unit, 0.0) / whole[1][unit] if whole[1].get(unit) else float("nan")
        print(f"{unit:<14}{edge:>12.3f}{toggle:>10.3f}")
    print(f"{'macros':<14}{'':>12}{inside[2] / whole[2]:>10.3f}   (accesses)")
    print(f"{'output pins':<14}{'':>12}{inside[3] / whole[3]:>10.3f}")

    # Configured window
    if len(sys.argv) > 2:
        power = tomllib.load(open(sys.argv[2], "rb")).get("power", {})
        first, last = power.get("from_ns"), power.get("to_ns")
        if not isinstance(first, (int, float)) or not isinstance(last, (int, float)):
            fail(f"{sys.argv[2]} gives no window in ns")
        if not any(start <= first < last <= stop for _, _, start, stop, _, _, _ in results):
            fail(f"{sys.argv[2]}'s window {first} to {last} ns is not inside a full-rate window")
        print(f"\npower-window: {sys.argv[2]}'s window {first} to {last} ns lies inside a full-rate window")


if __name__ == "__main__":
    main()
