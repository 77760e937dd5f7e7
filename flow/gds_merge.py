import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


def report(message):
    print(f"{time.time() - started:6.0f} s  {message}", flush=True)


# FLOW FILL INTO THE TOP CELL
# The density step's metal fill arrives as one cell placed over the whole
# core. It is flattened, so that no instance covers the core's free areas
# (the north-east keep-out and the channels between macros), and these take
# front-end fill like the pad ring.
for instance in [i for i in top.each_inst() if i.cell.name.endswith("_DEF_FILL")]:
    flow_fill = instance.cell_index
    instance.flatten()
    layout.delete_cell(flow_fill)
report("Flow fill flattened into the top cell")

# SEAL RING
# The kit's PCell is drawn inside an edge box of its own, so it is sized to
# the die less that margin on every side, as the kit's sealring.py does.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge_box = next(float("".join(c for c in str(p.default) if c in "0123456789.-"))
                for p in declaration.get_parameters() if p.name == "edgeBox")
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
sealring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(pya.CellInstArray(sealring, pya.Trans(die.left, die.bottom)))
report(f"Seal ring {width:.2f} x {height:.2f} um inside a {edge_box} um edge box")

# FILL AREA
# Fill stays 5 um inside the seal ring's inner edge. Front-end fill also
# stays off every cell instance, since the cells' own Activ, GatPoly and
# wells set the fill rules' spacings. The bloat covers the largest of them
# (AFil.i, 1.5 um).
seal = pya.Region(layout.cell(sealring).begin_shapes_rec(layout.layer(39, 0)))
seal.transform(pya.Trans(die.left, die.bottom))
inner = seal.merged().holes().sized(-um(5.0))
if inner.is_empty():
    inner = pya.Region(die).sized(-um(float(sealring_offset) + 5.0))
cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell_index == sealring:
        continue
    cells.insert(instance.bbox())
    if instance.cell.name.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
        macros.insert(instance.bbox())
cells.merge()
macros.merge()
free = inner - cells.sized(um(1.6))
report(f"Free area for front-end fill {mm2(free):.3f} mm2 of {mm2(pya.Region(die)):.3f} mm2")


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), (left, bottom, right, top_edge) in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(
            pya.Box(um(left), um(bottom), um(right), um(top_edge)))
    return cell


def fill(region, cell, footprint, step, margin=0.0):
    # Each polygon gets its own grid origin, and what stays unfilled goes back
    # for the next pattern. Tiles land in the top cell as plain shapes, since
    # removing instances one by one from the top cell takes hours.
    holder = layout.create_cell("FILL_SCRATCH")
    pattern_index = cell.cell_index()
    remaining = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(footprint[0]), um(footprint[1])),
                       pya.Vector(um(step[0]), 0), pya.Vector(0, um(step[1])), None,
                       remaining, pya.Vector(um(margin), um(margin)), untouched)
    count = sum(i.cell_inst.size() for i in holder.each_inst())
    holder.flatten(True)
    for index in layout.layer_indexes():
        if not holder.shapes(index).is_empty():
            top.shapes(index).insert(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    if layout.is_valid_cell_index(pattern_index):
        layout.delete_cell(pattern_index)
    return count, remaining + untouched


# ACTIV AND GATPOLY
# One 5 um tile carries a 4.4 x 3.76 um Activ filler crossed by two GatPoly
# fillers that end 0.2 um beyond it (GFil.j). Every shape keeps half its own
# spacing rule to the tile edge, so tiles can sit edge to edge. What the tile
# leaves over takes smaller Activ squares.
tile = pattern("FILL_ACTIV_GATPOLY", [
    ((1, 22), (0.30, 0.62, 4.70, 4.38)),
    ((5, 22), (0.90, 0.42, 2.05, 4.58)),
    ((5, 22), (2.95, 0.42, 4.10, 4.58))])
count, rest = fill(free, tile, (5.0, 5.0), (5.0, 5.0))
report(f"Activ and GatPoly tiles: {count}, {count * 16.544 / 1e6:.3f} mm2 Activ, "
       f"{count * 9.568 / 1e6:.3f} mm2 GatPoly")
square = pattern("FILL_ACTIV", [((1, 22), (0.25, 0.25, 2.25, 2.25))])
count, rest = fill(rest, square, (2.5, 2.5), (2.5, 2.5))
report(f"Activ squares: {count}, {count * 4.0 / 1e6:.3f} mm2")

# METAL1
# The flow's density step fills Metal1 only inside the core. Ring fill keeps
# 1.2 um from every Metal1 shape of the top cell, the flow's fill included.
metal1 = pya.Region()
for datatype in (0, 22):
    index = layout.find_layer(8, datatype)
    if index is not None:
        metal1.insert(top.shapes(index))
bar = pattern("FILL_METAL1", [((8, 22), (0.6, 0.6, 2.6, 5.6))])
count, rest = fill(free - metal1.sized(um(1.2)), bar, (3.2, 6.2), (3.2, 6.2))
report(f"Metal1 bars: {count}, {count * 10.0 / 1e6:.3f} mm2")

# METAL2
# Metal2 fill may cover standard cells, not macros or pads. It keeps 0.45 um
# from every other Metal2 shape (MFil.c and M2Fil.b are 0.42), and 0.65 um
# from lines wider than 10 um (M2.f). Narrow strips follow the squares,
# since the gaps between routed lines run along Metal2's vertical tracks.
# Cuts on a 100 um grid keep each polygon small for the filler.
space = 0.45
metal2 = pya.Region()
for datatype in (0, 22):
    index = layout.find_layer(10, datatype)
    if index is None:
        continue
    shapes = pya.RecursiveShapeIterator(layout, top, index)
    for name in ("RM_*", "sg13g2_IOPad*", "sg13g2_Corner", "bondpad*"):
        shapes.unselect_cells(name)
    metal2.insert(shapes)
metal2.merge()
wide = metal2.sized(-um(5.0)).sized(um(5.0))
area = inner - macros.sized(um(1.0)) - metal2.sized(um(space)) - wide.sized(um(0.65))
cuts = pya.Region()
box = inner.bbox()
for offset in range(0, max(box.width(), box.height()), um(100.0)):
    cuts.insert(pya.Box(box.left + offset, box.bottom, box.left + offset + um(space), box.top))
    cuts.insert(pya.Box(box.left, box.bottom + offset, box.right, box.bottom + offset + um(space)))
area -= cuts
report(f"Free area for Metal2 fill {mm2(area):.3f} mm2")
total = 0.0
for size_x, size_y in ((4.0, 4.0), (2.0, 4.5), (1.5, 4.5), (1.0, 4.5), (2.0, 2.0), (1.5, 3.0),
                       (1.0, 3.0), (1.5, 1.5), (1.0, 2.0), (1.0, 1.0)):
    piece = pattern("FILL_METAL2", [((10, 22), (0, 0, size_x, size_y))])
    count, area = fill(area, piece, (size_x, size_y), (size_x + space, size_y + space), space)
    total += count * size_x * size_y
    report(f"Metal2 {size_x} x {size_y} um: {count}")
report(f"Metal2 fill {total / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report(f"Wrote {output}")
