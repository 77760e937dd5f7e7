import argparse
import os
import sys

import odb


def wire_shapes(wire):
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
                shapes.append(("via", via.getName(), tuple(shape.getViaXY())))
            else:
                shapes.append(("shape", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return tuple(shapes)


def wire_signature(wire):
    """Every opcode of a wire with its values, layers and vias by name, and
    every shape that it makes (the values of a rectangle opcode are not
    readable from Python, its shape is)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return tuple(items), wire_shapes(wire)
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            items.append(("path", opcode, decoder.getLayer().getName(), str(decoder.getWireType())))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            items.append(("junction", decoder.getJunctionValue(), decoder.getLayer().getName(),
                          str(decoder.getWireType())))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append(("point", tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append(("point", tuple(decoder.getPoint_ext())))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(("via", decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            items.append(("via", decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            items.append(("rect",))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            items.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append(("bterm", decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            items.append(("rule", decoder.getRule().getName()))
        else:
            items.append(("opcode", opcode))


def swire_signature(net):
    items = []
    for swire in net.getSWires():
        items.append(("swire", str(swire.getWireType())))
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                items.append(("via", via.getName(), tuple(box.getViaXY()), str(box.getWireShapeType())))
            else:
                items.append(("box", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                              box.yMax(), str(box.getWireShapeType()), box.getDir()))
    return tuple(items)


def net_signatures(block):
    signatures = {}
    for net in block.getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        wire = net.getWire()
        signatures[net.getName()] = {
            "pins": tuple(pins),
            "wire": wire_signature(wire) if wire is not None else (),
            "special": swire_signature(net),
        }
    return signatures


def cell_signatures(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), str(inst.getOrient()),
                             str(inst.getPlacementStatus()))
            for inst in block.getInsts()}


def fill_set(block):
    return {(fill.getTechLayer().getName(), fill.getRect().xMin(), fill.getRect().yMin(),
             fill.getRect().xMax(), fill.getRect().yMax()) for fill in block.getFills()}


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="file with the nets that may differ, one a line")
    parser.add_argument("--fill_region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="fill may differ only where it meets this box (um)")
    parser.add_argument("--frozen_layers", nargs="*", default=[],
                        help="layers whose fill may not differ at all")
    args = parser.parse_args()

    allowed = set()
    if args.nets:
        allowed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    db_before, before = read_block(args.before)
    db_after, after = read_block(args.after)
    failed = False

    # NETS
    nets_before = net_signatures(before)
    nets_after = net_signatures(after)
    rerouted = []
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name)
        new = nets_after.get(name)
        if old == new:
            continue
        if old is None or new is None:
            parts = ["only in " + ("after" if old is None else "before")]
        else:
            parts = [part for part in ("pins", "wire", "special") if old[part] != new[part]]
        listed = name in allowed
        if not listed:
            failed = True
        if old is not None and new is not None and ("wire" in parts or "special" in parts):
            rerouted.append(name)
        print(f"net {name}: {', '.join(parts)} differ{'' if listed else ' (not listed)'}")
    print(f"Nets compared: {len(set(nets_before) | set(nets_after))}, differing: "
          f"{sum(1 for n in set(nets_before) | set(nets_after) if nets_before.get(n) != nets_after.get(n))}, "
          f"rerouted: {len(rerouted)}")

    # CELLS
    cells_before = cell_signatures(before)
    cells_after = cell_signatures(after)
    cell_changes = 0
    for name in sorted(set(cells_before) | set(cells_after)):
        if cells_before.get(name) != cells_after.get(name):
            print(f"cell {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
            cell_changes += 1
    print(f"Cells compared: {len(cells_before)}, differing in master or placement: {cell_changes}")
    failed = failed or cell_changes > 0

    # FILL
    fill_before = fill_set(before)
    fill_after = fill_set(after)
    gone = fill_before - fill_after
    new = fill_after - fill_before
    print(f"Fill shapes: {len(fill_before)} before, {len(fill_after)} after, {len(gone)} removed, {len(new)} added")
    for layer in sorted({shape[0] for shape in fill_before | fill_after}):
        removed = sum(1 for shape in gone if shape[0] == layer)
        added = sum(1 for shape in new if shape[0] == layer)
        print(f"Fill on {layer}: {removed} removed, {added} added")
        if layer in args.frozen_layers and (removed or added):
            print(f"fill on frozen layer {layer} differs")
            failed = True
    if args.fill_region:
        x0, y0, x1, y1 = (int(round(value * 1000)) for value in args.fill_region)
        outside = [shape for shape in gone | new
                   if shape[3] < x0 or shape[4] < y0 or shape[1] > x1 or shape[2] > y1]
        for shape in outside[:20]:
            print(f"fill {shape}: differs outside the region")
        print(f"Fill shapes differing outside the region: {len(outside)}")
        failed = failed or len(outside) > 0

    print("COMPARE FAIL" if failed else "COMPARE PASS")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
