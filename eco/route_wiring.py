import json
import os
import re
import sys
import time

import odb

GRID = 5000


def log(message):
    print(f"[INFO ECO] {message}", flush=True)


def fail(message):
    print(f"[ERROR ECO] {message}", flush=True)
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_shapes(wire):
    """Segments and via boxes of a wire, as (kind, layer, rect, via, x, y)."""
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while path_itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", None, None, via, x, y))
            else:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append(("segment", shape.getTechLayer(), rect, None, 0, 0))
    return shapes


def shape_boxes(shape):
    """Every (layer, rect) that a wire shape covers."""
    kind, layer, rect, via, x, y = shape
    if kind in ("segment", "patch"):
        return [(layer, rect)]
    return [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes()]


def held_rect(rect):
    """A segment shortened by half its width at both ends, since the router
    extends a special wire's path by that much again."""
    x0, y0, x1, y1 = rect
    width = min(x1 - x0, y1 - y0)
    cut = min(width // 2, (max(x1 - x0, y1 - y0) - width) // 2)
    if x1 - x0 > y1 - y0:
        return x0 + cut, y0, x1 - cut, y1
    return x0, y0 + cut, x1, y1 - cut


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cells(rect):
    for gx in range(rect[0] // GRID, rect[2] // GRID + 1):
        for gy in range(rect[1] // GRID, rect[3] // GRID + 1):
            yield gx, gy


class PinIndex:
    def __init__(self):
        self.table = {}

    def add(self, layer_name, rect, iterm):
        for cell in cells(rect):
            self.table.setdefault((layer_name, cell), []).append((rect, iterm))

    def hits(self, layer_name, rect):
        found = {}
        for cell in cells(rect):
            for pin_rect, iterm in self.table.get((layer_name, cell), ()):
                if touch(rect, pin_rect):
                    found[iterm.getId()] = iterm
        return found


def iterm_boxes(iterm):
    return [(layer.getName(), (r.xMin(), r.yMin(), r.xMax(), r.yMax())) for layer, r in iterm.getGeometries()]


def index_pins_near(block, boxes_by_layer):
    """Pins of every placed cell that touches the bounding box of the given shapes."""
    if not boxes_by_layer:
        return PinIndex()
    x0 = min(r[0] for _, r in boxes_by_layer)
    y0 = min(r[1] for _, r in boxes_by_layer)
    x1 = max(r[2] for _, r in boxes_by_layer)
    y1 = max(r[3] for _, r in boxes_by_layer)
    index = PinIndex()
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for layer_name, rect in iterm_boxes(iterm):
                index.add(layer_name, rect, iterm)
    return index


def read_changed(block, path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    nets = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"Net {name} of {path} is not in the database.")
        if net.isSpecial():
            fail(f"Net {name} is a special net.")
        nets.append(net)
    return nets


def iterm_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# PREPARE
# The scratch design holds every unchanged net as special wiring, so the
# router sees its shapes as fixed. A changed net that only gains loads keeps its
# old wiring: Metal2 to Metal5 of it become the pin shapes of a block terminal
# on that net, and the router joins the new loads to any of them. Its Metal1,
# cut and top-metal shapes become obstructions.
def net_patches(block, work):
    """The router's patches (RECT in a DEF's NETS section) of every net, by
    net name, as (layer, rect). The wire path iterator leaves them out, and
    Python cannot read a rectangle opcode, so they come from a DEF."""
    def_file = os.path.join(work, "patches.def")
    odb.write_def(block, def_file)
    tech = block.getDataBase().getTech()
    patches, name, inside = {}, None, False
    pattern = re.compile(r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                match = pattern.search(line)
                if match and name:
                    layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
                    x, y = int(x), int(y)
                    patches.setdefault(name, []).append((tech.findLayer(layer), (x + int(dx1), y + int(dy1),
                                                                                 x + int(dx2), y + int(dy2))))
    os.remove(def_file)
    return patches


def prepare(eco_odb, nets_file, work, routing_layers):
    start = time.time()
    db, block = read_block(eco_odb)
    tech = db.getTech()
    changed = read_changed(block, nets_file)
    log(f"Read {eco_odb} in {time.time() - start:.0f} s, {len(changed)} changed nets.")
    patches = net_patches(block, work)
    log(f"Read {sum(len(rects) for rects in patches.values())} router patches of {len(patches)} nets.")

    fills = list(block.getFills())
    for fill in fills:
        odb.dbFill.destroy(fill)
    log(f"Removed {len(fills)} fill shapes from the scratch design.")

    # Pins of the changed nets, to catch an unchanged net whose wires still reach one.
    changed_pins = PinIndex()
    for net in changed:
        for iterm in net.getITerms():
            for layer_name, rect in iterm_boxes(iterm):
                changed_pins.add(layer_name, rect, iterm)

    plan = {"whole": [], "branch": {}, "kept": [], "dropped": []}
    old_wiring = {}
    whole = os.environ.get("ECO_WHOLE") == "1"
    whole_names = set()
    if os.environ.get("ECO_WHOLE_NETS") and os.path.isfile(os.environ["ECO_WHOLE_NETS"]):
        whole_names = set(open(os.environ["ECO_WHOLE_NETS"]).read().split())
    for net in changed:
        wire = net.getWire()
        if whole or net.getName() in whole_names:
            log(f"{net.getName()}: routed whole again.")
            plan["whole"].append(net.getName())
            continue
        # A buffer whose loads have all moved keeps its output net with no wire.
        if net.getITermCount() + net.getBTermCount() < 2:
            log(f"{net.getName()}: only its driver is left, its wiring is removed.")
            plan["dropped"].append(net.getName())
            continue
        if wire is None:
            plan["whole"].append(net.getName())
            continue
        shapes = wire_shapes(wire)
        boxes = [(layer.getName(), rect) for shape in shapes for layer, rect in shape_boxes(shape)]
        index = index_pins_near(block, boxes)
        reached = {}
        for layer_name, rect in boxes:
            reached.update(index.hits(layer_name, rect))
        lost = [iterm for iterm in reached.values() if iterm.getNet() is None or iterm.getNet().getId() != net.getId()]
        new = [iterm for iterm in net.getITerms() if iterm.getId() not in reached]
        if net.getBTerms():
            new = []
            lost = lost or ["port"]
        if lost:
            log(f"{net.getName()}: wiring reaches {len(lost)} pins now on other nets, the net is routed whole.")
            plan["whole"].append(net.getName())
        elif new:
            log(f"{net.getName()}: {len(new)} new pins join its wiring as branches "
                f"({', '.join(iterm_name(i) for i in new)}).")
            plan["branch"][net.getName()] = [iterm_name(i) for i in new]
            old_wiring[net.getName()] = (shapes, list(reached.values()))
        else:
            log(f"{net.getName()}: its wiring reaches every pin, nothing to route.")
            plan["kept"].append(net.getName())

    # HELD NETS
    # A listed net whose wiring already reaches every pin is held like the others.
    routed_ids = {net.getId() for net in changed if net.getName() not in plan["kept"]}
    held = 0
    held_shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getId() in routed_ids:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire.create(net, "ROUTED")
            for shape in wire_shapes(wire):
                kind, layer, rect, via, x, y = shape
                if kind == "via":
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, layer, *held_rect(rect), "NONE")
                for box_layer, box_rect in shape_boxes(shape):
                    for iterm in changed_pins.hits(box_layer.getName(), box_rect).values():
                        if iterm.getNet() is not None and iterm.getNet().getId() != net.getId():
                            fail(f"Unchanged net {net.getName()} still reaches pin {iterm_name(iterm)} of "
                                 f"{iterm.getNet().getName()}: add it to the changed nets.")
                held_shapes += 1
            for layer, rect in patches.get(net.getName(), []):
                odb.dbSBox.create(swire, layer, *rect, "NONE")
                held_shapes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    log(f"Held {held} nets as special wiring ({held_shapes} shapes).")

    # CHANGED NETS
    plan["old_extent"] = {}
    for name in plan["whole"] + plan["dropped"]:
        wire = block.findNet(name).getWire()
        if wire is not None:
            rects = [rect for shape in wire_shapes(wire) for _, rect in shape_boxes(shape)]
            plan["old_extent"][name] = [(min(r[0] for r in rects), min(r[1] for r in rects),
                                         max(r[2] for r in rects), max(r[3] for r in rects))]
            odb.dbWire.destroy(wire)
    for number, (name, (shapes, reached)) in enumerate(sorted(old_wiring.items())):
        net = block.findNet(name)
        odb.dbWire.destroy(net.getWire())
        for iterm in reached:
            inst = iterm.getInst()
            touch_flag = inst.isDoNotTouch()
            inst.setDoNotTouch(False)
            iterm.disconnect()
            inst.setDoNotTouch(touch_flag)
        terminal = odb.dbBTerm.create(net, f"eco_branch_{number}")
        terminal.setIoType("INOUT")
        terminal.setSigType("SIGNAL")
        pin = odb.dbBPin.create(terminal)
        for shape in shapes + [("patch", layer, rect, None, 0, 0) for layer, rect in patches.get(name, [])]:
            for layer, rect in shape_boxes(shape):
                if layer.getType() == "ROUTING" and layer.getName() in routing_layers:
                    odb.dbBox.create(pin, layer, *rect)
                else:
                    odb.dbObstruction.create(block, layer, *rect)
        pin.setPlacementStatus("FIRM")

    def_file = os.path.join(work, "scratch.def")
    odb.write_def(block, def_file)
    with open(os.path.join(work, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    log(f"Wrote {def_file} in {time.time() - start:.0f} s: {len(plan['whole'])} nets routed whole, "
        f"{len(plan['branch'])} with branches, {len(plan['kept'])} kept.")


# SPLICE
def named_shapes(wire):
    return [(kind, layer.getName() if layer else via.getName(), rect, x, y)
            for kind, layer, rect, via, x, y in wire_shapes(wire)]


def copy_wire(source, target_net, append):
    """Copies a scratch wire into the patched net, after its old wire if append.
    The two databases read the same technology LEF, and the copy is checked
    shape by shape against the scratch wire by layer and via name."""
    wire = target_net.getWire()
    if wire is None or not append:
        if wire is not None:
            odb.dbWire.destroy(wire)
        wire = odb.dbWire.create(target_net)
    kept = named_shapes(wire)
    wire.append(source)
    if named_shapes(wire) != kept + named_shapes(source):
        fail(f"Net {target_net.getName()}: the spliced wiring does not match the scratch wiring.")


def splice(eco_odb, work, out, fill_rules, threads):
    from openroad import Design, Tech

    start = time.time()
    tech = Tech()
    design = Design(tech)
    design.readDb(eco_odb)
    design.evalTclString(f"set_thread_count {threads}")
    block = design.getBlock()
    plan = json.load(open(os.path.join(work, "plan.json")))
    scratch_db, scratch = read_block(os.path.join(work, "routed.odb"))

    added = []
    for name in plan["whole"] + sorted(plan["branch"]):
        source = scratch.findNet(name).getWire()
        if source is None:
            fail(f"Net {name} has no wiring in the scratch design.")
        added.extend(box for shape in wire_shapes(source) for box in shape_boxes(shape))
        copy_wire(source, block.findNet(name), name in plan["branch"])
    for name in plan.get("dropped", []):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    log(f"Removed the wiring of {len(plan.get('dropped', []))} nets left with their driver alone.")
    log(f"Spliced {len(plan['whole'])} whole nets and {len(plan['branch'])} branched nets "
        f"({len(added)} new shapes) in {time.time() - start:.0f} s.")

    # FILL
    # Fill of the routing layers (Metal2 to Metal5) is taken out over the
    # changed wiring, old and new, 5 um around it and 5 um more, and redone
    # over the inner box only. The outer ring keeps the fill that stays at
    # least its spacing away from the new fill, whether or not density_fill
    # counts existing fill. Metal1 and the top metals keep theirs.
    layers = os.environ.get("ECO_LAYERS", "Metal2 Metal3 Metal4 Metal5").split()
    rules = json.load(open(fill_rules))
    rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in layers}
    fill_rules = os.path.join(work, "fill_routing_layers.json")
    with open(fill_rules, "w") as out_rules:
        json.dump(rules, out_rules, indent=2)
    changed = [block.findNet(name) for name in plan["whole"] + sorted(plan["branch"])]
    boxes = [rect for net in changed if net.getWire() for shape in wire_shapes(net.getWire())
             for _, rect in shape_boxes(shape)]
    boxes += [rect for net_name, rects in plan.get("old_extent", {}).items() for rect in rects]
    margin = 5000
    region = (min(r[0] for r in boxes) - margin, min(r[1] for r in boxes) - margin,
              max(r[2] for r in boxes) + margin, max(r[3] for r in boxes) + margin)
    outer = (region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin)
    removed = 0
    for fill in list(block.getFills()):
        box = fill.getRect()
        if fill.getTechLayer().getName() in layers and touch(outer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            odb.dbFill.destroy(fill)
            removed += 1
    before = len(list(block.getFills()))
    area = " ".join(f"{value / 1000:.3f}" for value in region)
    design.evalTclString(f"density_fill -rules {fill_rules} -area {{{area}}}")
    after = len(list(block.getFills()))
    log(f"Fill: {removed} shapes removed over ({' '.join(f'{v / 1000:.3f}' for v in outer)}) um, "
        f"{after - before} added over ({area}) um.")

    design.evalTclString("global_connect")
    antenna_nets = design.evalTclString(f"check_antennas -report_file {os.path.join(work, 'antenna.rpt')}")
    with open(os.path.join(work, "region.json"), "w") as out_region:
        json.dump({"region": region, "outer": outer, "fill_removed": removed, "fill_added": after - before},
                  out_region)
    design.evalTclString(f"write_db {out}")
    log(f"Wrote {out} in {time.time() - start:.0f} s.")
    # Antennas are not repaired here, since a diode would be a new cell.
    if not antenna_nets.strip().isdigit() or int(antenna_nets) > 0:
        fail(f"check_antennas on the spliced design gives '{antenna_nets}' violating nets, see "
             f"{os.path.join(work, 'antenna.rpt')}.")


if __name__ == "__main__":
    step = sys.argv[1]
    if step == "prepare":
        prepare(os.environ["ECO_ODB"], os.environ["ECO_NETS"], os.environ["ECO_WORK"],
                os.environ.get("ECO_LAYERS", "Metal2 Metal3 Metal4 Metal5").split())
    elif step == "splice":
        splice(os.environ["ECO_ODB"], os.environ["ECO_WORK"], os.environ["ECO_OUT"],
               os.environ["ECO_FILL_RULES"], int(os.environ.get("NUM_CORES", "4")))
    else:
        fail(f"Unknown step {step}.")
