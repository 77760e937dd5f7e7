import math
import os
import sys
from collections import defaultdict

import odb

# Run as: openroad -python -no_splash scripts/spare_distance.py DATABASE
LIMIT_UM = 250.0


def finish(failures):
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if not os.path.isfile(sys.argv[1]):
    print(f"FAIL: no database {sys.argv[1]}")
    finish(1)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"Spare groups in {sys.argv[1]}")
failures = 0

# GROUPS BY NAME
# spare_I_J_K are the group's gates and flops, spare_I_J_tie its tie cell.
groups = defaultdict(list)
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        groups[inst.getName().rsplit("_", 1)[0]].append(inst)


def tie_driven(net):
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                                   for iterm in net.getITerms())


# TIED-OFF GROUPS
boxes = []
for name, insts in sorted(groups.items()):
    # A spare flop's clock pin may sit on the clock net, since its data and reset are tied.
    loose = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for inst in insts for iterm in inst.getITerms()
             if iterm.isInputSignal() and not tie_driven(iterm.getNet())
             and not (iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None)]
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    if loose or unplaced or len(insts) < 2:
        failures += 1
        if failures <= 5:
            print(f"FAIL: group {name} is not a placed, tied-off group: loose inputs {loose[:4]}, unplaced {unplaced[:4]}")
        continue
    box = [min(inst.getBBox().xMin() for inst in insts), min(inst.getBBox().yMin() for inst in insts),
           max(inst.getBBox().xMax() for inst in insts), max(inst.getBBox().yMax() for inst in insts)]
    boxes.append((name, box))
print(f"{len(boxes)} tied-off groups of {len(groups)}")
if not boxes:
    print("FAIL: no tied-off spare group")
    finish(1)

# DISTANCE OF EVERY LOGIC CELL
# Cells without signal pins (decap, fill) need no spare.
worst, worst_cell, count = 0.0, None, 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or inst.getName().startswith("spare_") \
            or not any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms()):
        continue
    count += 1
    cell = inst.getBBox()
    x, y = (cell.xMin() + cell.xMax()) / 2, (cell.yMin() + cell.yMax()) / 2
    nearest = min(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for _, box in boxes) / dbu
    if nearest > worst:
        worst, worst_cell = nearest, inst.getName()
    if nearest > LIMIT_UM:
        failures += 1
        if failures <= 10:
            print(f"FAIL: {inst.getName()} at {x / dbu:.0f} {y / dbu:.0f} is {nearest:.0f} um from the nearest spare group")

print(f"{count} cells, farthest {worst:.1f} um from a spare group ({worst_cell}), limit {LIMIT_UM:.0f} um")
print(f"spare-distance: {failures} failures" if failures else "spare-distance: every cell within reach of a spare group")
finish(failures)
