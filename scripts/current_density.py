import csv
import glob
import os
import re
import sys
from collections import defaultdict

import odb

# Run as: openroad -python -no_splash scripts/current_density.py DATABASE CURRENT_FOLDER
# The current files are sign-off's ir/NET.current.csv, in amperes at the peak load's power.
# 70% of DCCURRENTDENSITY at 1.25 times that power is 56% at the peak load's current.
SHARE = 0.56
TECH_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
SUPPLY_NETS = ("VDD", "VSS")
BIN = 20000  # dbu, spatial hash pitch


def finish(failures):
    sys.stdout.flush()
    os._exit(1 if failures else 0)


database_path, current_folder = sys.argv[1:3]
print(f"Current density of {current_folder} against {database_path}")
if not os.path.isfile(database_path):
    print(f"FAIL: no database {database_path}")
    finish(1)

# LIMITS FROM THE TECHNOLOGY LEF
limits = {}
layer = None
with open(TECH_LEF) as lef:
    for line in lef:
        if match := re.match(r"\s*LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line):
            limits[layer] = float(match.group(1))

# SHAPES OF THE SUPPLY NETS
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
routing_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]


def cut_layer(lower, upper):
    layers = [layer.getName() for layer in database.getTech().getLayers()]
    between = layers[layers.index(lower) + 1:layers.index(upper)]
    return between[0] if len(between) == 1 else None


def index_box(table, key, box):
    for i in range(box[0] // BIN, box[2] // BIN + 1):
        for j in range(box[1] // BIN, box[3] // BIN + 1):
            table[(key, i, j)].append(box)


def covering(table, key, point):
    x, y = point
    return [box for box in table.get((key, x // BIN, y // BIN), []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def touching(table, key, points):
    low_x, high_x = sorted(point[0] for point in points)
    low_y, high_y = sorted(point[1] for point in points)
    found = set()
    for i in range(low_x // BIN, high_x // BIN + 1):
        for j in range(low_y // BIN, high_y // BIN + 1):
            found.update(box for box in table.get((key, i, j), [])
                         if box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3])
    return list(found)


def width(box, points):
    (x0, y0), (x1, y1) = points
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


wires = defaultdict(list)  # (net, layer, bin) -> boxes
vias = defaultdict(list)   # (net, lower, upper, bin) -> boxes with their cut count
for name in SUPPLY_NETS:
    net = block.findNet(name)
    if net is None:
        print(f"FAIL: no net {name} in the database")
        finish(1)
    for swire in net.getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if not shape.isVia():
                index_box(wires, (name, shape.getTechLayer().getName()), box)
                continue
            via = shape.getTechVia() or shape.getBlockVia()
            metals = sorted({part.getTechLayer().getName() for part in via.getBoxes()
                             if part.getTechLayer().getType() == "ROUTING"}, key=routing_layers.index)
            cuts = sum(1 for part in via.getBoxes() if part.getTechLayer().getType() == "CUT")
            index_box(vias, (name, metals[0], metals[-1]), box + (cuts,))
            for metal in metals:
                index_box(wires, (name, metal), box)
    # Cell, macro and pad supply pins carry the last step from the rail to the pin's node.
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            index_box(wires, (name, layer.getName()), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                index_box(wires, (name, shape.getTechLayer().getName()), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# SEGMENTS AND CUTS
files = sorted(glob.glob(os.path.join(current_folder, "*.current.csv")))
found_nets = {os.path.basename(path).split(".")[0] for path in files}
failures = 0
for name in SUPPLY_NETS:
    if name not in found_nets:
        print(f"FAIL: no current file for {name} in {current_folder}")
        failures += 1

worst = {}
for path in files:
    name = os.path.basename(path).split(".")[0]
    if name not in SUPPLY_NETS:
        continue
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows += 1
            lower, upper = row["Node0 Layer"], row["Node1 Layer"]
            points = [(round(float(row["Node0 X location"]) * dbu), round(float(row["Node0 Y location"]) * dbu)),
                      (round(float(row["Node1 X location"]) * dbu), round(float(row["Node1 Y location"]) * dbu))]
            milliamps = 1e3 * abs(float(row["Current"]))
            where = f"{name} {lower}-{upper} at {points[0][0] / dbu:.3f} {points[0][1] / dbu:.3f}"

            if lower == upper:
                ends = [covering(wires, (name, lower), point) for point in points]
                if not all(ends) or lower not in limits:
                    print(f"FAIL: {where}: no {name} shape on {lower} holds this segment, so it can't be judged")
                    failures += 1
                    continue
                # Overlapping shapes are one conductor, so the widest shape under the whole segment sets
                # its width. A segment between two shapes gets the narrower of their widths.
                whole = set(ends[0]) & set(ends[1])
                if whole:
                    microns = max(width(box, points) for box in whole) / dbu
                else:
                    microns = min(max(width(box, points) for box in end) for end in ends) / dbu
                check_layer, limit = lower, SHARE * limits[lower] * microns
                load = milliamps
            else:
                lower, upper = sorted((lower, upper), key=routing_layers.index)
                cut = cut_layer(lower, upper)
                boxes = [box for box in touching(vias, (name, lower, upper), points) if box[4] > 0]
                if not boxes or cut not in limits:
                    print(f"FAIL: {where}: no {name} via from {lower} to {upper} here, so it can't be judged")
                    failures += 1
                    continue
                # The solver joins a via array in one resistor, so its current is shared by its cuts.
                cuts = max(box[4] for box in boxes)
                check_layer, limit = cut, SHARE * limits[cut]
                load = milliamps / cuts
            ratio = load / limit
            if ratio > worst.get(check_layer, (0,))[0]:
                worst[check_layer] = (ratio, where)
            if ratio > 1:
                print(f"FAIL: {where}: {load:.4g} mA on {check_layer} over {limit:.4g} mA (56% of the limit)")
                failures += 1
    print(f"{name}: {rows} segments and vias read")
    if rows == 0:
        print(f"FAIL: {path} holds no segment")
        failures += 1

print(f"{'layer':<10} {'worst share of 56% limit':>26}  place")
for check_layer in sorted(worst, key=lambda layer: list(limits).index(layer)):
    ratio, where = worst[check_layer]
    print(f"{check_layer:<10} {100 * ratio:>25.1f}%  {where}")
print(f"current-density: {failures} failures" if failures else "current-density: all segments and vias within 56% of DCCURRENTDENSITY")
finish(failures)
