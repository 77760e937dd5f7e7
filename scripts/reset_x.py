import json
import os
import subprocess
import sys

# Run as: python3 scripts/reset_x.py WORK_FOLDER [NETLIST], from the project's root.
# Without a netlist the RTL of design.json (or of DESIGN_JSON) is simulated.
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"reset-x: FAIL: {message}")
    sys.exit(1)


work = sys.argv[1]
if len(sys.argv) > 2:
    design, sources = "netlist", [sys.argv[2], os.path.join(SCRIPTS, "physical_cells.v")]
else:
    with open(os.environ.get("DESIGN_JSON", "design.json")) as stream:
        files = json.load(stream)
    design, sources = "RTL", files["files"] + [f"-I{folder}" for folder in files["inc"]]
for path in sources:
    if not path.startswith("-I") and not os.path.isfile(path):
        fail(f"no {path}")
os.makedirs(work, exist_ok=True)

# Kit cells from the kit's own four-state models.
simulation = os.path.join(work, "reset_x.vvp")
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", simulation,
                        os.path.join(SCRIPTS, "reset_x_tb.v"), *sources,
                        os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
                        os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
                        os.path.join(KIT, "sg13g2_io/verilog/sg13g2_io.v"),
                        os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
                        os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
                       capture_output=True, text=True)
if build.returncode:
    print("\n".join(line for line in build.stderr.splitlines() if " error: " in line or "error(s)" in line)[-3000:])
    fail(f"the {design} does not build in Icarus")
run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
print(run.stdout)
if run.returncode or "X CHECK PASS" not in run.stdout.splitlines():
    fail(f"a control output of the {design} is unknown after reset")
print(f"reset-x: no control output of the {design} is unknown after reset")
