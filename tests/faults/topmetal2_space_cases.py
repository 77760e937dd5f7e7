"""Cases for scripts/topmetal2_space.py, each a small GDS with top cell dhub.

Run as: python3 tests/faults/topmetal2_space_cases.py FOLDER
Writes FOLDER/bad_*.gds, which the check must fail, and FOLDER/good_*.gds, which
it must pass, then runs the check on each and exits 1 on any other outcome.
The rings are two 10 um TopMetal2 frames around a 1 mm square, as the core
ring is drawn, with 8 um straps from the inner frame.
"""
import os
import subprocess
import sys

import klayout.db as db

UM = 1000
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "topmetal2_space.py")


def frame(shapes, x0, y0, x1, y1, width):
    shapes.insert(db.Region(db.Box(x0, y0, x1, y1)) - db.Region(db.Box(x0 + width, y0 + width, x1 - width, y1 - width)))


def rings(shapes, gap_um, straps):
    gap = int(gap_um * UM)
    frame(shapes, 0, 0, 1000 * UM, 1000 * UM, 10 * UM)
    frame(shapes, 10 * UM + gap, 10 * UM + gap, 990 * UM - gap, 990 * UM - gap, 10 * UM)
    if straps:
        for y in range(100, 900, 120):
            shapes.insert(db.Box(20 * UM + gap, y * UM, 980 * UM - gap, y * UM + 8 * UM))


def lines(shapes, width_a_um, width_b_um, gap_um, run_um):
    shapes.insert(db.Box(0, 0, int(run_um * UM), int(width_a_um * UM)))
    y = int((width_a_um + gap_um) * UM)
    shapes.insert(db.Box(0, y, int(run_um * UM), y + int(width_b_um * UM)))


CASES = {
    "bad_rings_4um": lambda s: rings(s, 4.0, False),
    "bad_rings_4um_straps": lambda s: rings(s, 4.0, True),
    "bad_wide_beside_narrow": lambda s: lines(s, 10.0, 2.0, 3.0, 200.0),
    "bad_run_51um": lambda s: lines(s, 6.0, 6.0, 4.9, 51.0),
    "good_rings_5um": lambda s: rings(s, 5.0, False),
    "good_rings_5um_straps": lambda s: rings(s, 5.0, True),
    "good_narrow_lines": lambda s: lines(s, 4.0, 4.0, 2.0, 200.0),
    "good_run_50um": lambda s: lines(s, 10.0, 10.0, 4.0, 50.0),
}


def main(folder):
    os.makedirs(folder, exist_ok=True)
    wrong = []
    for name, draw in CASES.items():
        layout = db.Layout()
        layout.dbu = 1.0 / UM
        top = layout.create_cell("dhub")
        draw(top.shapes(layout.layer(134, 0)))
        path = os.path.join(folder, f"{name}.gds")
        layout.write(path)
        result = subprocess.run([sys.executable, CHECK, path, "dhub"], capture_output=True, text=True)
        expected = 1 if name.startswith("bad_") else 0
        verdict = "as expected" if result.returncode == expected else "WRONG"
        print(f"{name}: exit {result.returncode}, {verdict}")
        if result.returncode != expected:
            wrong.append(name)
            print(result.stdout + result.stderr)
    if wrong:
        print(f"FAIL: the TopMetal2 spacing check misjudged {' '.join(wrong)}")
        return 1
    print(f"PASS: the TopMetal2 spacing check failed each of the {sum(n.startswith('bad_') for n in CASES)} "
          f"bad cases and passed each of the {sum(n.startswith('good_') for n in CASES)} good ones")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
