"""TopMetal2 wide-line spacing, the kit's recommended rule TM2.bR.

Run as: python3 scripts/topmetal2_space.py GDS [TOP]

The rule (IHP SG13G2 layout rules, TopMetal2 section): TopMetal2 lines at least
one of which is wider than 5.0 um, facing each other over a parallel run of more
than 50.0 um, stand at least 5.0 um apart. The kit's KLayout deck writes it as a
separation between TopMetal2 and its own wide part, which reports nothing where
both lines are wide (shielding by the coincident edges), so this check measures
the space of TopMetal2 itself and keeps each pair of which one edge lies on a
part wider than 5.0 um. A missing file, an unknown top cell or a layer without
shapes fails.
"""
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)


def main(argv):
    if len(argv) < 2:
        print("FAIL: usage: topmetal2_space.py GDS [TOP]")
        return 1
    path = argv[1]
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1
    top = layout.cell(argv[2]) if len(argv) > 2 else layout.top_cell()
    if top is None:
        print(f"FAIL: no top cell {argv[2] if len(argv) > 2 else ''} in {path}")
        return 1
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        print(f"FAIL: no TopMetal2 drawing layer {TOPMETAL2} in {path}")
        return 1
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL: TopMetal2 of {top.name} in {path} has no shapes")
        return 1
    half = int(round(WIDE_UM / 2 / dbu))
    # Parts wider than WIDE_UM: what survives shrinking by half the width and
    # growing back (an opening), grown by one grid step so that its edges touch.
    wide = metal.sized(-half).sized(half).sized(1)
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    misses = []
    for pair in pairs.each():
        on_wide = any(not wide.interacting(db.Edges([edge])).is_empty() for edge in (pair.first, pair.second))
        if on_wide:
            misses.append(pair)
    print(f"TopMetal2 of {top.name} in {path}: {metal.count()} merged shapes, "
          f"{wide.count()} parts wider than {WIDE_UM} um, {pairs.count()} spaces under {SPACE_UM} um "
          f"with a parallel run over {RUN_UM} um")
    for pair in misses:
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) * dbu
        print(f"  TM2.bR: space {pair.distance() * dbu:.2f} um over {run:.2f} um at "
              f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
    if misses:
        print(f"FAIL: {len(misses)} TopMetal2 spaces under {SPACE_UM} um beside a line wider than {WIDE_UM} um")
        return 1
    print(f"PASS: no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
          f"over more than {RUN_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
