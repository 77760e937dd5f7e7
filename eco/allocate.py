import itertools
import os
import random
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_wiring import wire_shapes  # noqa: E402

# Run as: openroad -python -no_splash eco/allocate.py START_ODB CLOCK_TSV OUT_TSV
# Writes the mapping table eco/mapping.tsv: each added function on a spare cell,
# with the release 1.0 nets that its pins join.

# LOGIC
# Net names are release 1.0's. Loads that move to a new net are named as
# INSTANCE/PIN after the '<' of the new net's line below.
SOURCES = {
    "write_panel_n": ["_20097_", "_20143_", "_20152_"],
    "panel_reset": ["_39014_", "_39016_", "_39005_"],
    "panel_reset_n": ["_01092_", "_01091_", "_01057_"],  # the flops store the complement
    "write_data": ["u_core.spi_write_data[4]", "u_core.spi_write_data[5]", "u_core.spi_write_data[6]"],
    "status_d": ["_03475_", "_03474_", "_03473_"],
}
CELLS = [
    # name, kind, pins (pin=net), output net
    ("offset_any", "nand2", {"A": "_39366_", "B": "_39371_"}, "eco_offset_low12"),
    ("offset_setting", "nand2", {"A": "u_core.spi_address[3]", "B": "eco_offset_low12"}, "eco_offset_setting"),
    ("framelock_write", "inv", {"A": "_39381_"}, "eco_framelock_write"),
    ("read_id", "nor2", {"A": "_21741_", "B": "_36646_"}, "eco_read_id"),
    ("read_status", "nand2", {"A": "_36647_", "B": "_39377_"}, "eco_read_status_n"),
    # Bit 8 takes a nor2 and an inverter, so that it can share the group beside
    # read_value[8] with bit 9's mux: its D net comes from a weak hold buffer.
    ("id_bit8_n", "inv", {"A": "net15196"}, "eco_read_d8_n"),
    ("id_bit8", "nor2", {"A": "eco_read_d8_n", "B": "eco_read_id"}, "eco_read_d8"),
    ("id_bit9", "mux2", {"S": "eco_read_id", "A0": "net16892", "A1": "eco_read_id"}, "eco_read_d9"),
]
for p in range(3):
    wpn, cpr, cprn, wd = (SOURCES[key][p] for key in ("write_panel_n", "panel_reset", "panel_reset_n", "write_data"))
    # The next state takes eco_offset_setting while the set is active, which is then 1.
    CELLS += [
        (f"settings_write{p}", "nor2", {"A": wpn, "B": cprn}, f"eco_settings_write{p}"),
        (f"settings_gate{p}", "inv", {"A": f"eco_settings_write{p}"}, f"eco_settings_write{p}_n"),
        (f"running_write{p}", "nor2", {"A": wpn, "B": cpr}, f"eco_running_write{p}"),
        (f"refused_set{p}", "nand2", {"A": f"eco_running_write{p}", "B": "eco_offset_setting"}, f"eco_refused_set{p}_n"),
        (f"refused_clear{p}", "nand2", {"A": "eco_framelock_write", "B": wd}, f"eco_refused_clear{p}_n"),
        (f"refused_keep{p}", "mux2", {"S": f"eco_config_refused{p}", "A0": "LOW", "A1": f"eco_refused_clear{p}_n"},
         f"eco_refused_keep{p}"),
        (f"refused_next{p}", "mux2", {"S": f"eco_refused_set{p}_n", "A0": "eco_offset_setting", "A1": f"eco_refused_keep{p}"},
         f"eco_refused_next{p}"),
        (f"refused_flag{p}", "flop", {"D": f"eco_refused_next{p}", "RESET_B": "RESET"}, f"eco_config_refused{p}"),
        (f"status_bit{4 + p}", "mux2", {"S": "eco_read_status_n", "A0": f"eco_config_refused{p}", "A1": SOURCES["status_d"][p]},
         f"eco_read_d{4 + p}"),
    ]
# Loads moved onto new nets, as INSTANCE/PIN:OLD_NET: the settings enables' write-panel
# input (the B pin of each enable's nor2) and the read-value D pins
MOVED = {f"eco_read_d{bit}": [f"u_core.u_reg_file.read_value[{bit}]$_DFFE_PN0P_/D"] for bit in (4, 5, 6, 8, 9)}
for p in range(3):
    MOVED[f"eco_settings_write{p}_n"] = [f"u_core.u_reg_file.g_settings[{p}].g_gate[{k}].u_gate.enable" for k in range(10)]
RADIUS_UM = 700.0
RESTARTS = 40
KINDS = {"nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2", "inv": "sg13g2_inv_2", "mux2": "sg13g2_mux2_1",
         "flop": "sg13g2_dfrbpq_1"}
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "flop": "Q"}

# START DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_net(name):
    return block.findNet(name) or block.findNet(escaped(name))


def find_inst(name):
    return block.findInst(name) or block.findInst(escaped(name))


def net_pins(name):
    net = find_net(name)
    if net is None:
        fail(f"no net {name} in the start database")
    return [centre(iterm.getInst()) for iterm in net.getITerms()]


# CLOCK ARRIVAL
# Latest arrival at the fast corner of each spare flop (func mode), read on the start database.
arrival = {}
for line in open(sys.argv[2]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "clock":
        arrival[fields[1].split("/")[0].replace("\\", "")] = float(fields[2])
if "u_core.u_reg_file.write_strobe$_DFF_PN0_" not in arrival:
    fail("no clock arrival of the write strobe register")
strobe = arrival["u_core.u_reg_file.write_strobe$_DFF_PN0_"]

# SPARE GROUPS
# Only groups within RADIUS_UM (Manhattan) of the register file's cells are used.
# A group counts while it keeps a tied cell of each kind, so each group gives
# at most one cell of a kind. Flops whose clock arrives more than 60 ps after
# the write strobe register's are left out.
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and not name.endswith("_tie"):
        group = name.rsplit("_", 1)[0]
        kind = {master: kind for kind, master in KINDS.items()}[inst.getMaster().getName()]
        groups.setdefault(group, {}).setdefault(kind, []).append(inst)
# Metal2 wires of other nets across a spare cell can leave its pins without
# access for the router, which cannot move them. Of two like cells the one
# with fewer such nets is taken, and each one costs as much as a detour.
spares = {inst.getName(): inst.getBBox() for kinds in groups.values() for insts in kinds.values() for inst in insts}
crossing = {name: set() for name in spares}
for net in block.getNets():
    if net.isSpecial() or net.getName().startswith("spare_") or net.getWire() is None:
        continue
    for kind, layer, rect, _, _, _ in wire_shapes(net.getWire()):
        if kind != "segment" or layer.getName() != "Metal2":
            continue
        for name, box in spares.items():
            if rect[0] < box.xMax() and box.xMin() < rect[2] and rect[1] < box.yMax() and box.yMin() < rect[3]:
                crossing[name].add(net.getName())
CROSSING_PENALTY_UM = 300.0

slots = []
register_file = [centre(inst) for inst in block.getInsts() if inst.getName().startswith("u_core.u_reg_file.")]
middle = (sum(x for x, _ in register_file) / len(register_file), sum(y for _, y in register_file) / len(register_file))
for group, kinds in sorted(groups.items()):
    x, y = centre(kinds["nand2"][0])
    if abs(x - middle[0]) + abs(y - middle[1]) > RADIUS_UM:
        continue
    for kind, insts in kinds.items():
        insts = sorted(insts, key=lambda inst: (len(crossing[inst.getName()]), arrival.get(inst.getName(), 99.0),
                                                inst.getName()))
        if kind == "flop" and arrival.get(insts[0].getName(), 99.0) > strobe + 0.060:
            continue
        slots.append((group, kind, insts[0]))

# PLACEMENT BY WIRE LENGTH
# Each function goes to the free slot of its kind that adds the least half
# perimeter to its nets, the read-value terms first.
fixed = {}
for _, _, pins, _ in CELLS:
    for net in pins.values():
        if net not in ("LOW", "RESET") and not net.startswith("eco_") and net not in fixed:
            fixed[net] = net_pins(net)
moved = {}
for net, loads in MOVED.items():
    moved[net] = []
    for load in loads:
        if "/" in load:
            name, pin = load.rsplit("/", 1)
            iterm = find_inst(name).findITerm(pin)
            moved[net].append((iterm, iterm.getNet().getName()))
            continue
        # The enable's nor2 takes the inverted write-panel decode on B, straight
        # from its inverter or through the fanout buffers below it.
        driver = [iterm for iterm in find_net(load).getITerms() if iterm.isOutputSignal()][0].getInst()
        if driver.getMaster().getName() != "sg13g2_nor2_1":
            fail(f"{load} is not driven by a nor2_1")
        moved[net].append((driver.findITerm("B"), driver.findITerm("B").getNet().getName()))

# FANOUT BUFFERS OF THE WRITE DECODE
# Ten enables on one net would break the fanout limit of 8. Release 1.0's
# fanout buffers below each panel's inverted write decode therefore move onto
# the gated net with their enables, and the counter clears that they also
# drive move up to the ungated decode.
for p in range(3):
    gated, ungated = f"eco_settings_write{p}_n", SOURCES["write_panel_n"][p]
    enables = {iterm.getId() for iterm, _ in moved[gated]}
    direct, buffered, cleared = [], [], []

    def walk(net, top):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf"):
                if top:
                    buffered.append((iterm, net.getName()))
                walk(inst.findITerm("X").getNet(), False)
            elif iterm.getId() in enables:
                if top:
                    direct.append((iterm, net.getName()))
            elif not top:
                cleared.append((iterm, net.getName()))

    walk(find_net(ungated), True)
    if len(direct) + sum(1 for _ in buffered) == 0:
        fail(f"no enable of panel {p} under {ungated}")
    moved[gated] = direct + buffered
    moved.setdefault(ungated, []).extend(cleared)
for net in moved:
    fixed[net] = [centre(iterm.getInst()) for iterm, _ in moved[net]]
# Weights follow the read-value bits' setup slack in capture at the slow corner
# (bit 9 0.83 ns, bit 8 1.36 ns, bits 4 to 6 1.9 to 2.1 ns; bits 8 and 9 lose
# about 1.3 ns on a 500 um detour from their hold buffers) and the settings
# enables, whose clock gates are clocked 1.7 ns ahead of the registers.
weight = {"eco_read_d9": 12.0, "net16892": 12.0, "eco_read_d8": 12.0, "eco_read_d8_n": 12.0, "net15196": 12.0,
          "eco_read_id": 6.0}
weight.update({net: 8.0 for net in ["eco_read_d4", "eco_read_d5", "eco_read_d6"] + SOURCES["status_d"]})
weight["eco_read_status_n"] = 4.0
weight.update({f"eco_settings_write{p}{end}": 3.0 for p in range(3) for end in ("", "_n")})
# The flags' next state runs from the address registers through the settings
# decode, the set and the next-state mux (sign-off read -0.25 ns at the slow
# corner on a first placement whose next-state net ran 830 um).
weight.update({net: 3.0 for net in ["eco_offset_setting", "eco_offset_low12", "u_core.spi_address[3]", "_39366_", "_39371_"]})
# Each flag's own nets are kept short, because a long one is routed again on
# Metal2 and Metal3 for the antenna rule and slows the next state.
weight.update({f"{stem}{p}": 6.0 for p in range(3) for stem in ("eco_running_write", "eco_refused_next", "eco_config_refused",
                                                                 "eco_refused_keep")})
weight.update({f"{stem}{p}_n": 6.0 for p in range(3) for stem in ("eco_refused_set", "eco_refused_clear")})
drivers = {}
for net in fixed:
    driver = [iterm for iterm in find_net(net).getITerms() if iterm.isOutputSignal()] if find_net(net) else []
    if driver:
        drivers[net] = centre(driver[0].getInst())


# An SRAM leaves only its Metal5 straps' gaps above it, and the changed nets
# are routed between held wires, so a net whose extent reaches over one is
# charged as if it went round it twice.
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
macros = [(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu) for box in macros]
MACRO_PENALTY_UM = 2000.0


def over_macro(points):
    x0, y0 = min(x for x, _ in points), min(y for _, y in points)
    x1, y1 = max(x for x, _ in points), max(y for _, y in points)
    return any(x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1 for box in macros)


def cost(assignment):
    # A load added to one of release 1.0's nets costs its distance from the
    # net's driver; a new net costs its half perimeter.
    points = {net: [] if net in drivers else list(pins) for net, pins in fixed.items()}
    for name, kind, pins, output in CELLS:
        if name not in assignment:
            continue
        where = centre(assignment[name])
        for net in list(pins.values()) + [output]:
            if net not in ("LOW", "RESET"):
                points.setdefault(net, []).append(where)
    total = sum(CROSSING_PENALTY_UM * len(crossing[inst.getName()]) for inst in assignment.values())
    for net, pins in points.items():
        if net in drivers:
            x, y = drivers[net]
            total += weight.get(net, 2.0) * sum(abs(px - x) + abs(py - y) + MACRO_PENALTY_UM * over_macro([(x, y), (px, py)])
                                                for px, py in pins)
        elif len(pins) > 1:
            xs, ys = [x for x, _ in pins], [y for _, y in pins]
            total += weight.get(net, 1.0) * (max(xs) - min(xs) + max(ys) - min(ys) + MACRO_PENALTY_UM * over_macro(pins))
    return total


def place(order):
    assignment, used = {}, set()
    for name, kind, _, _ in order:
        best = None
        for group, slot_kind, inst in slots:
            if slot_kind != kind or (group, kind) in used:
                continue
            assignment[name] = inst
            trial = cost(assignment)
            if best is None or trial < best[0]:
                best = (trial, group, inst)
        if best is None:
            fail(f"no free spare {kind} for {name}")
        assignment[name] = best[2]
        used.add((best[1], kind))

    # Moves to a free slot and exchanges of like cells, until none shortens the nets
    improved = True
    while improved:
        improved = False
        for name, kind, _, _ in CELLS:
            for group, slot_kind, inst in slots:
                if slot_kind != kind or (group, kind) in used:
                    continue
                before, old = cost(assignment), assignment[name]
                assignment[name] = inst
                if cost(assignment) < before - 1e-6:
                    used.discard((old.getName().rsplit("_", 1)[0], kind))
                    used.add((group, kind))
                    improved = True
                else:
                    assignment[name] = old
        for (first, kind, _, _), (second, other, _, _) in itertools.combinations(CELLS, 2):
            if kind != other:
                continue
            before = cost(assignment)
            assignment[first], assignment[second] = assignment[second], assignment[first]
            if cost(assignment) < before - 1e-6:
                improved = True
            else:
                assignment[first], assignment[second] = assignment[second], assignment[first]
    return assignment


# Greedy placement in the read-value terms' order first, then in RESTARTS
# shuffled orders from a fixed seed; the cheapest result is kept.
generator = random.Random(1)
orders = [sorted(CELLS, key=lambda cell: (not cell[3].startswith("eco_read") and not cell[0].startswith("status"), cell[0]))]
for _ in range(RESTARTS):
    orders.append(generator.sample(CELLS, len(CELLS)))
assignment = min((place(order) for order in orders), key=cost)

# RESET
# A flag flop takes the reset net of the nearest register-file flop whose net
# drives fewer than eight pins, the fanout limit.
reset_pins = [iterm for inst in block.getInsts() if inst.getName().startswith("u_core.u_reg_file.")
              for iterm in inst.getITerms() if iterm.getMTerm().getName() == "RESET_B" and iterm.getNet() is not None
              and iterm.getNet().getITermCount() - 1 < 8]
for index, (name, kind, pins, output) in enumerate(CELLS):
    if pins.get("RESET_B") == "RESET":
        x, y = centre(assignment[name])
        nearest = min(reset_pins, key=lambda iterm: abs(centre(iterm.getInst())[0] - x) + abs(centre(iterm.getInst())[1] - y))
        CELLS[index] = (name, kind, dict(pins, RESET_B=nearest.getNet().getName()), output)

# MAPPING TABLE
with open(sys.argv[3], "w") as out:
    out.write("# Generated by eco/allocate.py from release 1.0's final database; edit the generator, not this table.\n")
    out.write("function\tkind\tspare\tx_um\ty_um\tclock_ns\tpins\toutput\n")
    for name, kind, pins, output in CELLS:
        inst = assignment[name]
        x, y = centre(inst)
        clock = f"{arrival[inst.getName()]:.3f}" if inst.getName() in arrival else "-"
        if crossing[inst.getName()]:
            print(f"{inst.getName()} for {name}: Metal2 of {len(crossing[inst.getName()])} other nets crosses it")
        pin_text = " ".join(f"{pin}={net}" for pin, net in pins.items())
        out.write(f"{name}\t{kind}\t{inst.getName()}\t{x:.1f}\t{y:.1f}\t{clock}\t{pin_text}\t{OUTPUT_PIN[kind]}={output}\n")
    for net, loads in moved.items():
        for iterm, old in loads:
            out.write(f"moved\t-\t{iterm.getInst().getName()}\t-\t-\t-\t{iterm.getMTerm().getName()}={old}\tnet={net}\n")
print(f"Mapped {len(CELLS)} functions onto {len({inst.getName().rsplit('_', 1)[0] for inst in assignment.values()})} spare groups, "
      f"weighted half perimeter {cost(assignment):.0f} um")
sys.stdout.flush()
os._exit(0)
