import os
import re
import subprocess
import sys

# Run as: python3 scripts/scan_shift.py NETLIST CHAIN_REPORT WORK_FOLDER
CHAINS = 16
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


netlist, report, work = sys.argv[1:4]
for path in (netlist, report):
    if not os.path.isfile(path):
        fail(f"no {path}")
os.makedirs(work, exist_ok=True)

# EXPECTED SHIFT LENGTHS
# A chain that starts with falling-edge flops takes its first bit in the same
# cycle as it is driven, so it shifts in one cycle less than its length.
delays = {}
with open(report) as stream:
    for line in stream:
        if match := re.match(r"chain (\d+): (\d+) flops \((\d+) falling-edge\)", line):
            chain, flops, falling = map(int, match.groups())
            delays[chain] = flops - (1 if falling else 0)
            print(f"chain {chain}: {flops} flops, {falling} falling-edge")
if sorted(delays) != list(range(CHAINS)):
    fail(f"{report} lists chains {sorted(delays)}, not 0 to {CHAINS - 1}")
expected = os.path.join(work, "expected.hex")
with open(expected, "w") as stream:
    stream.write("".join(f"{delays[chain]:x}\n" for chain in range(CHAINS)))

# MODELS AND SIMULATION
models = os.path.join(work, "cells.v")
subprocess.run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), netlist,
                os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"), models], check=True)
simulation = os.path.join(work, "scan_shift.vvp")
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", simulation,
                        os.path.join(SCRIPTS, "scan_shift_tb.v"), netlist, models, os.path.join(SCRIPTS, "physical_cells.v"),
                        os.path.join(KIT, "sg13g2_io/verilog/sg13g2_io.v"),
                        os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
                        os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
                       capture_output=True, text=True)
if build.returncode:
    print("\n".join(line for line in build.stderr.splitlines() if " error: " in line or "error(s)" in line)[-3000:])
    fail("the netlist does not build")
run = subprocess.run(["vvp", "-n", simulation, f"+expected={expected}"], capture_output=True, text=True)
print(run.stdout)
if run.returncode or "SCAN PASS" not in run.stdout.splitlines():
    fail("the shift simulation did not pass")
print(f"scan-shift: all {CHAINS} chains shift their pattern intact")
