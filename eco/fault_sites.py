import re
import sys

# Run as: python3 eco/fault_sites.py NETLIST MAPPING_TSV
# Counts the stuck-at fault sites (two per cell pin) of the netlist's logic
# cells and of the spare cells that release 1.1 uses, whose flags are on no
# scan chain.
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "sg13g2_IOPad", "sg13g2_Corner",
            "sg13g2_Filler", "bondpad", "RM_IHPSG13")
text = open(sys.argv[1]).read()
used = {line.split("\t")[2] for line in open(sys.argv[2]) if not line.startswith(("#", "function\t", "moved\t"))}
total = mapped = flops = 0
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell.startswith(PHYSICAL):
        continue
    pins = len(re.findall(r"\.\w+\(", body))
    total += 2 * pins
    if name in used:
        mapped += 2 * pins
        flops += cell.startswith("sg13g2_dfrbpq")
if len(used) == 0 or mapped == 0:
    print("FAIL: no mapped spare cell found in the netlist")
    sys.exit(1)
print(f"{len(used)} spare cells in use, {flops} of them flags off the scan chains")
print(f"{mapped} stuck-at fault sites on them of {total} in the logic cells ({100.0 * mapped / total:.3f}%)")
