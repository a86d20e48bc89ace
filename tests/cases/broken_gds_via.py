# A copy of a 1.4 GDS without one via on a held cut layer (V5 for a change
# routed up to M5, a VIA56), which the layer comparison with 1.3 must report
# klayout -zz -r tests/cases/broken_gds_via.py -rd gds=FINAL.gds -rd out=BROKEN.gds -rd cut=55

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
cut = layout.find_layer(int(cut), 0)  # noqa: F821 (set by -rd)
if cut is None:
    sys.exit("broken gds: the GDS has no such cut layer")

# Vias are either shapes of the top cell or instances of via cells
shapes = top.shapes(cut)
if not shapes.is_empty():
    shape = next(iter(shapes.each()))
    where = shape.bbox().center()
    shapes.erase(shape)
else:
    via_cells = {cell.cell_index() for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.shapes(cut).is_empty()
                 and cell.name.lower().startswith("via")}
    instance = next((instance for instance in top.each_inst() if instance.cell_index in via_cells), None)
    if instance is None:
        sys.exit("broken gds: no via on the cut layer")
    where = instance.bbox().center()
    name = instance.cell.name
    instance.delete()
    print(f"broken gds: via cell {name} removed")
layout.write(out)  # noqa: F821 (set by -rd)
print(f"broken gds: one via on layer {layout.get_info(cut)} removed at {where.x * layout.dbu:g} {where.y * layout.dbu:g} um")
