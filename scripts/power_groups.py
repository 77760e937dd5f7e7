import collections
import csv
import re
import sys

# Run as: python3 scripts/power_groups.py INSTANCES.tsv CLOCKS.log NETLIST.v [DUTY.tsv]
# INSTANCES.tsv is sign-off's per-instance power, CLOCKS.log the GROUP lines of its
# clock step (the timer's own register and clock-network sets), NETLIST.v the final
# netlist. Prints power by group and by unit, the register clock-pin estimate and,
# with a duty table, the expected saving of every group that may be gated.

UNITS = {"u_core", "u_panel", "u_writer", "u_reader", "u_loop", "u_phase", "u_timing", "u_bank", "u_port_out",
         "u_reg_file", "u_cdc_fifo", "u_pkt_parser", "u_link_rx", "u_spi_slave", "u_mbist", "u_framelock",
         "u_test_ctrl", "u_core_reset_sync", "u_link_reset_sync", "u_link_clock_mux", "u_spi_clock_mux"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"^(decap_|FILLER_|ANTENNA_|sram_diode_|TAP_|PHY_|tap_)")
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)")


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_groups(path):
    clock, sequential = set(), set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, kind, name = line.split()
                (clock if kind == "clock" else sequential).add(name)
    if not clock or not sequential:
        sys.exit("power_groups: no GROUP lines in %s" % path)
    return clock, sequential


def read_netlist(path):
    """Instance to (cell, {pin: net}) and net to its driver and sinks."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells, drivers, sinks = {}, {}, collections.defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip().lstrip("\\")
            if net and not net.startswith("{"):
                pins[pin] = net
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))
        cells[name] = (cell, pins)
    return cells, drivers, sinks


def unit_of(name):
    parts = name.split(".")
    deepest = None
    for index, part in enumerate(parts[:-1]):
        if part in UNITS:
            deepest = index
    return ".".join(parts[:deepest + 1]) if deepest is not None else None


def main():
    power = read_power(sys.argv[1])
    clock, sequential = read_groups(sys.argv[2])
    cells, drivers, sinks = read_netlist(sys.argv[3])
    duty_path = sys.argv[4] if len(sys.argv) > 4 else None
    missing = [name for name in power if name not in cells and not PHYSICAL.match(name)]

    # GROUPS
    # The order of the timer's power groups: macro, pad, clock network, register, logic.
    group = {}
    for name, (cell, *_rest) in power.items():
        if cell.startswith("RM_IHPSG13"):
            group[name] = "macros"
        elif PAD_CELL.match(cell):
            group[name] = "pads"
        elif name in clock:
            group[name] = "clock network"
        elif name in sequential:
            group[name] = "registers"
        else:
            group[name] = "logic"

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = totals[group[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    chip = sum(row[4] for row in totals.values())
    print("POWER BY GROUP (mW)")
    print("%-16s %7s %9s %9s %9s %9s %6s" % ("group", "cells", "internal", "switching", "leakage", "total", "share"))
    for name in ("clock network", "registers", "logic", "macros", "pads"):
        row = totals[name]
        print("%-16s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%%" % (name, row[0], row[1] * 1e3, row[2] * 1e3, row[3] * 1e3,
                                                            row[4] * 1e3, 100 * row[4] / chip))
    core = chip - totals["pads"][4]
    print("%-16s %7s %9s %9s %9s %9.3f" % ("core", "", "", "", "", core * 1e3))
    print("%-16s %7d %9s %9s %9s %9.3f" % ("chip", len(power), "", "", "", chip * 1e3))

    # CLOCK NETWORK BY KIND
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name in power:
        if group[name] != "clock network":
            continue
        cell = power[name][0]
        if cell.startswith("sg13g2_slgcp"):
            kind = "clock gates"
        elif cell.startswith("sg13g2_mux2"):
            kind = "clock multiplexers"
        elif name in sequential:
            kind = "clock dividers (registers)"
        else:
            kind = "tree buffers and inverters"
        kinds[kind][0] += 1
        kinds[kind][1] += power[name][4]
    print()
    print("CLOCK NETWORK BY KIND (mW)")
    for kind, (count, total) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print("%-28s %6d %9.3f" % (kind, count, total * 1e3))

    # REGISTER CLOCK PINS
    # A register that never changes still draws its clock-pin internal power.
    # The free-running counters of the register file hold their value through the
    # workload, so their internal power is taken as the clock-pin power of the cell.
    idle = collections.defaultdict(list)
    for name in sequential:
        if name in power and re.search(r"u_reg_file\.(link_count|panel_count)\[", name):
            idle[power[name][0]].append(power[name][1])
    idle_power = {cell: sorted(values)[len(values) // 2] for cell, values in idle.items()}
    print()
    print("REGISTER CLOCK PINS")
    for cell, value in idle_power.items():
        print("%-18s idle internal %.3f uW per flop at the core clock (median of %d)" % (cell, value * 1e6,
                                                                                          len(idle[cell])))

    # CLOCK TREE ATTRIBUTION
    # Each clock-network cell is shared among the registers it clocks, through the
    # cells below it, in proportion to their number.
    below = {}

    def home(name):
        return "spare cells" if name.startswith("spare_") else unit_of(name) or "u_core"

    def endpoints(name, path=()):
        if name in below:
            return below[name]
        count = collections.Counter()
        cell, pins = cells.get(name, ("", {}))
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if sink in path:
                    continue
                if sink in clock and sink not in sequential and group.get(sink) == "clock network":
                    count.update(endpoints(sink, path + (name,)))
                elif sink in clock and sink in sequential and sink_pin == "CLK":
                    count[home(sink)] += 1
                    count.update(endpoints(sink, path + (name,)))
                elif sink in sequential and sink_pin == "CLK":
                    count[home(sink)] += 1
                elif group.get(sink) == "macros" and sink_pin in ("A_CLK",):
                    count[home(sink)] += 1
        below[name] = count
        return count

    sys.setrecursionlimit(100000)
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in power:
        if group[name] != "clock network":
            continue
        count = endpoints(name)
        if not count:
            # A dummy load of the tree balancing goes with the registers on its own net.
            for pin, net in cells.get(name, ("", {}))[1].items():
                if pin not in OUTPUTS and net in drivers:
                    count = endpoints(drivers[net])
        total = sum(count.values())
        if total == 0:
            unit_power[unit_of(name) or "clock root"]["clock network"] += power[name][4]
            continue
        for unit, number in count.items():
            unit_power[unit]["clock network"] += power[name][4] * number / total

    # LOGIC ATTRIBUTION
    # Unnamed logic and repair buffers take the unit of the registers and macros
    # their outputs reach, by majority, and failing that the unit of their drivers.
    label = {}
    for name in power:
        if group[name] in ("registers", "macros") or (group[name] == "clock network" and name in sequential):
            label[name] = unit_of(name) or "u_core"
    pending = [name for name in power if group[name] == "logic" and not PHYSICAL.match(name)]
    for name in pending:
        if unit_of(name):
            label[name] = unit_of(name)
    for direction in ("sinks", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in pending:
                if name in label:
                    continue
                votes = collections.Counter()
                cell, pins = cells.get(name, ("", {}))
                for pin, net in pins.items():
                    if direction == "sinks" and pin in OUTPUTS:
                        votes.update(label[s] for s, _ in sinks.get(net, []) if s in label)
                    elif direction == "drivers" and pin not in OUTPUTS and drivers.get(net) in label:
                        votes[label[drivers[net]]] += 1
                if votes:
                    label[name] = votes.most_common(1)[0][0]
                    changed = True

    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = group[name]
        if kind == "clock network":
            continue
        if kind == "pads":
            unit = "pads"
        elif PHYSICAL.match(name):
            unit = "physical cells (decap, fill, antenna)"
        elif name.startswith("spare_"):
            unit = "spare cells"
        else:
            unit = label.get(name, "unattributed")
        unit_power[unit][kind] += total

    print()
    print("POWER BY UNIT (mW), clock network shared by the registers it clocks")
    print("%-40s %8s %8s %8s %8s %8s" % ("unit", "clock", "regs", "logic", "macros", "total"))
    rows = []
    for unit, parts in unit_power.items():
        rows.append((sum(parts.values()), unit, parts))
    for total, unit, parts in sorted(rows, key=lambda row: -row[0]):
        print("%-40s %8.3f %8.3f %8.3f %8.3f %8.3f" % (unit, parts["clock network"] * 1e3, parts["registers"] * 1e3,
                                                       parts["logic"] * 1e3, parts["macros"] * 1e3, total * 1e3))
    print("%-40s %44.3f" % ("sum", sum(row[0] for row in rows) * 1e3))

    # CLOCK NETWORK SHARE PER FLOP
    # The tree power that one clocked flop stands for: the core clock's tree cells
    # (gates, multiplexers and dividers excluded) over the flops and macros they clock.
    tree = [name for name in power if group[name] == "clock network" and not power[name][0].startswith(
        ("sg13g2_slgcp", "sg13g2_mux2")) and name not in sequential and "link_clock" not in name
        and "spi_clock" not in name and "gated_clk" not in name and "link_fall" not in name]
    tree_power = sum(power[name][4] for name in tree)
    tree_sinks = collections.Counter()
    for name in tree:
        cell, pins = cells.get(name, ("", {}))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                for sink, sink_pin in sinks.get(net, []):
                    if sink_pin in ("CLK", "A_CLK") and sink not in clock:
                        tree_sinks[sink] += 1
    per_sink = tree_power / max(len(tree_sinks), 1)
    leaf_nets = set()
    for name in tree:
        for pin, net in cells.get(name, ("", {}))[1].items():
            if pin in OUTPUTS and any(sink_pin in ("CLK", "A_CLK") and sink not in clock
                                      for sink, sink_pin in sinks.get(net, [])):
                leaf_nets.add(net)
    leaf = [name for name in tree if any(pin in OUTPUTS and net in leaf_nets for pin, net in cells[name][1].items())
            or (name.startswith("clkload") and any(net in leaf_nets for net in cells[name][1].values()))]
    leaf_power = sum(power[name][4] for name in leaf)
    leaf_sink = leaf_power / max(len(tree_sinks), 1)
    print()
    print("CORE CLOCK TREE: %d cells, %.3f mW, %d leaf sinks, %.3f uW per sink"
          % (len(tree), tree_power * 1e3, len(tree_sinks), per_sink * 1e6))
    print("LEAF LEVEL: %d cells (leaf buffers and their dummy loads), %.3f mW, %.3f uW per sink"
          % (len(leaf), leaf_power * 1e3, leaf_sink * 1e6))
    gate_power = [power[name][4] for name in power if power[name][0].startswith("sg13g2_slgcp")]
    gate_each = sorted(gate_power)[len(gate_power) // 2] if gate_power else 0.0
    print("CLOCK GATE: %.3f uW each at a closed enable (median of %d)" % (gate_each * 1e6, len(gate_power)))
    if missing:
        print("NOT IN NETLIST: %d instances, e.g. %s" % (len(missing), missing[0]))

    if not duty_path:
        return

    # EXPECTED SAVING
    # A gated group keeps (duty) of its clock-pin and tree power and adds one gate.
    # The clock-pin power of each flop is its idle internal power; its tree share is
    # the per-sink figure above. Only flops of the core clock are counted.
    flop_power = collections.defaultdict(list)
    for name in sequential:
        if name in power and name not in clock:
            flop_power[unit_of(name) or "u_core"].append((name, power[name]))
    print()
    print("EXPECTED SAVING (mW)")
    print("%-44s %-18s %5s %7s %8s %8s %8s %8s" % ("unit", "register", "flops", "duty", "clk pin", "leaf",
                                                     "low", "high"))
    with open(duty_path) as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    # Link-domain groups see 50 MHz against the core clock's 117.5 MHz, so their
    # tree share is scaled by the ratio of the clock periods.
    chosen, ordinal, seen = {}, {}, collections.Counter()
    for row in table:
        if row["state"].startswith("clock gate") or int(row["flops"]) < 8:
            continue
        condition = row["load_condition"]
        if condition.endswith("edges)") and "link_clk" not in condition:
            continue
        key = (row["unit"], row["register"])
        if key not in chosen:
            base = row["register"].split("[")[0]
            ordinal[key] = seen[(row["unit"], base)]
            seen[(row["unit"], base)] += 1
        scale = 8.51 / 20.0 if "link_clk" in condition else 1.0
        chosen[key] = (min(float(row["duty"]), chosen.get(key, (1.0,))[0]), int(row["flops"]), scale)
    low_sum = high_sum = 0.0
    for (unit, register), (duty, flops, scale) in sorted(chosen.items()):
        if duty >= 0.5:
            continue
        base = register.split("[")[0]
        index = register[len(base):]
        prefix = "%s.%s" % (unit, base)
        members = [(name, values) for name, values in power.items() if name in sequential and (
            name.startswith(prefix + index + "[") if index else name.startswith((prefix + "[", prefix + "$")))]
        if not members and index:
            # Arrays reach the netlist as one flat vector, entry after entry.
            first = ordinal[(unit, register)] * flops
            flat = re.compile(r"^%s\[(\d+)\]\$" % re.escape(prefix))
            members = [(name, values) for name, values in power.items() if name in sequential
                       and (match := flat.match(name)) and first <= int(match.group(1)) < first + flops]
        if not members:
            members = [(name, values) for name, values in power.items()
                       if re.match(r"^%s(\[\d+\])?\$" % re.escape(prefix), name) and name in sequential]
        if not members:
            print("%-44s %-18s merged or removed in synthesis" % (unit, register))
            continue
        pin = sum(min(values[1], idle_power.get(values[0], values[1])) for _, values in members)
        low = (1 - duty) * (pin + scale * leaf_sink * len(members)) - gate_each - scale * leaf_sink
        high = (1 - duty) * (pin + scale * per_sink * len(members)) - gate_each - scale * per_sink
        low_sum += max(low, 0.0)
        high_sum += max(high, 0.0)
        print("%-44s %-18s %5d %7.4f %8.4f %8.4f %8.4f %8.4f" % (unit, register, len(members), duty, pin * 1e3,
                                                                scale * leaf_sink * len(members) * 1e3, low * 1e3,
                                                                high * 1e3))
    print("%-44s %-18s %5s %7s %8s %8s %8.3f %8.3f" % ("sum", "", "", "", "", "", low_sum * 1e3, high_sum * 1e3))


if __name__ == "__main__":
    main()
