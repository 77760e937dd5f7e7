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


# GROUPS THAT COUNT
# A group counts while it keeps at least one tied-off flop, nand2, nor2 and
# inverter, so an ECO may take one cell of each kind from it. A tied-off cell
# has every input on the group's tie net (a flop's clock pin may sit on the
# clock net).
KINDS = {"sg13g2_dfrbpq_1": "flop", "sg13g2_nand2_2": "nand2", "sg13g2_nor2_2": "nor2", "sg13g2_inv_2": "inverter"}
boxes, used = [], 0
for name, insts in sorted(groups.items()):
    tied = set()
    for inst in insts:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and not (iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None)]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if inst.isPlaced() and all(tie_driven(iterm.getNet()) for iterm in inputs) and not outputs:
            tied.add(KINDS.get(inst.getMaster().getName()))
        elif not inst.getMaster().getName().startswith("sg13g2_tie"):
            used += 1
    missing = sorted(set(KINDS.values()) - tied)
    if missing:
        failures += 1
        if failures <= 5:
            print(f"FAIL: group {name} no longer counts: no tied-off {', '.join(missing)}")
        continue
    box = [min(inst.getBBox().xMin() for inst in insts), min(inst.getBBox().yMin() for inst in insts),
           max(inst.getBBox().xMax() for inst in insts), max(inst.getBBox().yMax() for inst in insts)]
    boxes.append((name, box))
print(f"{used} spare cells in use")
print(f"{len(boxes)} counting groups of {len(groups)}")
if not boxes:
    print("FAIL: no counting spare group")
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
