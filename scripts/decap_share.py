import os
import sys

import odb

# Run as: openroad -python -no_splash scripts/decap_share.py DATABASE
SHARE_MIN = 0.08
TILE_UM = 350.0
ROW_FILL_MIN = 0.10  # a tile whose rows cover less than this is a sliver beside a macro or the keep-out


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
print(f"Decap in {sys.argv[1]}")
failures = 0

# SHARE OF THE STANDARD-CELL AREA
core = block.getCoreArea()
tile = TILE_UM * dbu
columns = int(-(-core.dx() // tile))
rows = int(-(-core.dy() // tile))
decap_area = 0.0
cell_area = 0.0
decap_by_tile = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getName().startswith("sg13g2_fill"):
        continue
    area = float(master.getWidth()) * master.getHeight()
    if master.getName().startswith("sg13g2_decap_"):
        decap_area += area
        box = inst.getBBox()
        key = ((box.xMin() - core.xMin()) // tile, (box.yMin() - core.yMin()) // tile)
        decap_by_tile[key] = decap_by_tile.get(key, 0.0) + area
    else:
        cell_area += area
share = decap_area / cell_area if cell_area else 0.0
print(f"Decap {decap_area / dbu ** 2:.0f} um2 on {cell_area / dbu ** 2:.0f} um2 of standard cells: {100 * share:.2f}%")
if share < SHARE_MIN:
    print(f"FAIL: decap is {100 * share:.2f}% of the standard-cell area, below {100 * SHARE_MIN:.0f}%")
    failures += 1

# SPREAD OVER THE ROWS
row_area = {}
for row in block.getRows():
    box = row.getBBox()
    for i in range(columns):
        for j in range(rows):
            x0, y0 = core.xMin() + i * tile, core.yMin() + j * tile
            dx = min(box.xMax(), x0 + tile) - max(box.xMin(), x0)
            dy = min(box.yMax(), y0 + tile) - max(box.yMin(), y0)
            if dx > 0 and dy > 0:
                row_area[(i, j)] = row_area.get((i, j), 0.0) + float(dx) * dy
tiles = [key for key, area in row_area.items() if area >= ROW_FILL_MIN * tile * tile]
empty = sorted(key for key in tiles if key not in decap_by_tile)
print(f"{len(tiles)} tiles of {TILE_UM:.0f} um with rows, {len(tiles) - len(empty)} hold decap")
for i, j in empty[:8]:
    print(f"FAIL: no decap in the tile at {core.xMin() / dbu + i * TILE_UM:.0f} {core.yMin() / dbu + j * TILE_UM:.0f} um")
if empty:
    print(f"FAIL: {len(empty)} of {len(tiles)} tiles hold no decap")
    failures += 1
if tiles:
    thinnest = min(tiles, key=lambda key: decap_by_tile.get(key, 0.0) / row_area[key])
    print(f"Least decap in a tile: {100 * decap_by_tile.get(thinnest, 0.0) / row_area[thinnest]:.2f}% of its row area")

print(f"decap-share: {failures} failures" if failures else "decap-share: share and spread met")
finish(failures)
