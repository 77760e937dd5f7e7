# SEAL RING AND FRONT-END FILL
# Run by make gds in KLayout batch mode (klayout -n sg13g2 -zz) with
# -rd input=, -rd output= and -rd sealring_offset=. The routed database
# already carries the metal fill of the flow's density step.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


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
print(f"Seal ring {width:.2f} x {height:.2f} um inside a {edge_box} um edge box")

# FILL AREA
# Fill stays 5 um inside the seal ring's inner edge, and away from every cell
# instance, since the cells' own Activ, GatPoly and wells set the fill rules'
# spacings. The bloat covers the largest of them (AFil.i, 1.5 um).
seal = pya.Region(layout.cell(sealring).begin_shapes_rec(layout.layer(39, 0)))
seal.transform(pya.Trans(die.left, die.bottom))
inner = seal.merged().holes().sized(-um(5.0))
if inner.is_empty():
    inner = pya.Region(die).sized(-um(float(sealring_offset) + 5.0))
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell_index == sealring:
        continue
    cells.insert(instance.bbox())
cells.merge()
free = inner - cells.sized(um(1.6))
print(f"Free area for fill {free.area() * dbu * dbu / 1e6:.3f} mm2 of {die.area() * dbu * dbu / 1e6:.3f} mm2")


def fill(name, layer, datatype, size_x, size_y, pitch_x, pitch_y, region):
    cell = layout.create_cell(name)
    shape_box = pya.Box(0, 0, um(size_x), um(size_y))
    cell.shapes(layout.layer(layer, datatype)).insert(shape_box)
    footprint = pya.Box(-um((pitch_x - size_x) / 2), -um((pitch_y - size_y) / 2),
                        um(size_x + (pitch_x - size_x) / 2), um(size_y + (pitch_y - size_y) / 2))
    top.fill_region(region, cell.cell_index(), footprint, inner.bbox().p1)
    count = sum(instance.cell_inst.size() for instance in top.each_inst()
                if instance.cell_index == cell.cell_index())
    area = count * size_x * size_y
    print(f"{name}: {count} shapes, {area / 1e6:.3f} mm2")


# ACTIV AND GATPOLY
# Sizes and pitches are those of the kit's own fill script.
fill("FILL_ACTIV", 1, 22, 3.4, 3.4, 5.0, 5.0, free)
fill("FILL_GATPOLY", 5, 22, 5.0, 1.4, 10.0, 2.5, free)

# METAL1
# The flow's density step fills Metal1 only where no wire of the top cell
# lies. Its own shapes there are kept 1.2 um away, as in the flow's rules.
metal1 = pya.Region()
for datatype in (0, 22):
    index = layout.find_layer(8, datatype)
    if index is not None:
        metal1.insert(top.shapes(index))
fill("FILL_METAL1", 8, 22, 2.0, 5.0, 3.2, 6.2, free - metal1.sized(um(1.2)))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Wrote {output}")
