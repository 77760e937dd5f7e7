import os
import sys

import odb

# Run as: openroad -python -no_splash eco/map.py START_ODB MAPPING_TSV OUT_ODB CHANGED_NETS GAINED_NETS


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
changed = set()
gained = set()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_net(name, create=False):
    net = block.findNet(name) or block.findNet(escaped(name))
    if net is None and create:
        net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"no net {name}")
    return net


def move(iterm, net):
    old = iterm.getNet()
    if old is not None:
        changed.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed.add(net.getName())


# SPARE CELLS
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[2]) if not line.startswith(("#", "function\t"))]
cells = 0
for function, kind, spare, _, _, _, pins, output in rows:
    if function == "moved":
        continue
    inst = block.findInst(spare)
    if inst is None:
        fail(f"no spare {spare} for {function}")
    low = inst.getName().rsplit("_", 1)[0] + "_low"
    inst.setDoNotTouch(False)
    for pair in pins.split():
        pin, name = pair.split("=")
        iterm = inst.findITerm(pin)
        if iterm.getNet() is None or iterm.getNet().getName() != low:
            fail(f"{spare}/{pin} is not tied to {low}")
        if name == "LOW":
            continue
        net = find_net(name, create=name.startswith("eco_"))
        if not name.startswith("eco_"):
            gained.add(net.getName())
        move(iterm, net)
    pin, name = output.split("=")
    if inst.findITerm(pin).getNet() is not None:
        fail(f"{spare}/{pin} already drives {inst.findITerm(pin).getNet().getName()}")
    move(inst.findITerm(pin), find_net(name, create=True))
    if kind != "flop":
        inst.setDoNotTouch(True)
    cells += 1
    print(f"{function:18s} {spare:14s} {pins} -> {output}")

# MOVED LOADS
moved = 0
for function, _, name, _, _, _, pin_old, target in rows:
    if function != "moved":
        continue
    pin, old = pin_old.split("=")
    iterm = block.findInst(name).findITerm(pin)
    if iterm.getNet() is None or iterm.getNet().getName() != old:
        fail(f"{name}/{pin} is not on {old}")
    net = find_net(target.split("=")[1])
    if not net.getName().startswith("eco_"):
        gained.add(net.getName())
    move(iterm, net)
    moved += 1

# CHANGED NETS
# Every net that gained or lost a pin, for the routing stage. A buffer whose
# loads have all moved stays in place, driving nothing, since no cell may go.
for name in sorted(changed):
    net = block.findNet(name)
    if not any(iterm.isOutputSignal() for iterm in net.getITerms()):
        fail(f"net {name} has no driver")
    if net.getITermCount() + net.getBTermCount() < 2:
        print(f"Net {name} keeps only its driver")
with open(sys.argv[4], "w") as out:
    out.write("\n".join(sorted(changed)) + "\n")
# Release 1.0's nets that gain a load, for the timing read of the start database
with open(sys.argv[5], "w") as out:
    out.write("\n".join(sorted(gained)) + "\n")
odb.write_db(database, sys.argv[3])
print(f"Mapped {cells} functions onto spare cells, moved {moved} loads, {len(changed)} nets changed")
sys.stdout.flush()
os._exit(0)
