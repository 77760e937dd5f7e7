import re
import sys

# Run as: python3 eco/fault_sites.py NETLIST MAPPING_TSV
# Counts the stuck-at fault sites (two per cell pin) of the netlist's logic
# cells and of the spare cells that release 1.1 uses. The flags are on no
# scan chain, so the cells whose outputs reach only the flags (their decode,
# set, clear and next state) can be neither controlled nor observed by scan.
# The settings gates and read terms sit between scan flops and stay testable.
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "sg13g2_IOPad", "sg13g2_Corner",
            "sg13g2_Filler", "bondpad", "RM_IHPSG13")
FLAG_CONE = ("offset_", "framelock_write", "running_write", "refused_")
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[2]) if not line.startswith(("#", "function\t", "moved\t"))]
cone = {row[2] for row in rows if row[0].startswith(FLAG_CONE)}
used = {row[2] for row in rows}
text = open(sys.argv[1]).read()
total = lost = kept = 0
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell.startswith(PHYSICAL):
        continue
    sites = 2 * len(re.findall(r"\.\w+\(", body))
    total += sites
    if name in cone:
        lost += sites
    elif name in used:
        kept += sites
if not cone or lost == 0:
    print("FAIL: no spare cell of the flags' cones found in the netlist")
    sys.exit(1)
print(f"{len(used)} spare cells in use: {len(cone)} in the flags' cones, {len(used) - len(cone)} between scan flops")
print(f"{lost} stuck-at fault sites in the flags' cones of {total} in the logic cells ({100.0 * lost / total:.3f}%),"
      f" {kept} more on the testable spare cells")
