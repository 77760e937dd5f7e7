import pya

# Run as: klayout -b -zz -r flow/fill_spacing.py -rd input=GDS -rd output=GDS
# The merge fills each free Metal2 polygon from its own grid origin, so squares
# of two polygons on either side of a narrow gap can stand closer than the
# kit's fill spacing (M2Fil.b, 0.42 um, an extra-rule check). Every fill square
# of such a pair is taken out; nothing else changes.
SPACE_UM = 0.42

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
fill_layer = layout.find_layer(10, 22)
if fill_layer is None:
    raise RuntimeError("no Metal2 fill layer 10/22")
unit = layout.dbu
fill = pya.Region(top.shapes(fill_layer))
pairs = fill.space_check(int(round(SPACE_UM / unit)))
near = pya.Region()
for pair in pairs.each():
    near.insert(pair.polygon(0))
removed = 0
if not near.is_empty():
    marked = near.sized(1)
    for shape in list(top.shapes(fill_layer).each()):
        if not pya.Region(shape.polygon).interacting(marked).is_empty():
            top.shapes(fill_layer).erase(shape)
            removed += 1
print(f"Metal2 fill pairs closer than {SPACE_UM} um: {pairs.count()}, squares removed: {removed}")
left = pya.Region(top.shapes(fill_layer)).space_check(int(round(SPACE_UM / unit))).count()
print(f"Metal2 fill pairs left closer than {SPACE_UM} um: {left}")
if left:
    raise RuntimeError("fill spacing not cleared")
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Wrote {output}")
