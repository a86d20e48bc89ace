# Layer-by-layer comparison of a metal-only change's GDS with its start:
# every layer from M1 down must be unchanged; the changed layers are printed.
# klayout -zz -r flow/checks/gds_layers.py -rd start=OLD.gds -rd final=NEW.gds
#
# Layers are compared as merged regions over the whole hierarchy, so a cell's
# own shapes count as much as the wires on top.

import re
import sys

import klayout.db as db

# Metal and via layers above M1 (GDS layer numbers of the platform's map)
UPPER = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
         100: "boundary", 101: "text", 110: "SRAMVT", 3: "P_SUB", 235: "die area"}

start_path, final_path = start, final  # noqa: F821 (set by -rd)
layouts = []
for path in (start_path, final_path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_layers: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)

keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
store = db.DeepShapeStore()
changed, held_changed = [], []
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    name = UPPER.get(layer) or NAMES.get(layer) or f"layer {layer}"
    label = name if datatype == 0 else f"{name} ({layer}/{datatype})"
    if difference.is_empty():
        continue
    count = difference.count()
    area = difference.area() / 1e6
    changed.append(label)
    if layer not in UPPER:
        held_changed.append(label)
        print(f"MISS: {label} differs: {count} polygons, {area:.4f} um2")
    else:
        print(f"gds_layers: {label} differs: {count} polygons, {area:.4f} um2")

upper_changed = sorted({label.split(" (")[0] for label in changed if label not in held_changed},
                       key=lambda name: (int(re.sub(r"\D", "", name)), name[0] == "M"))
print(f"gds_layers: {len(keys)} layers compared; changed: {' '.join(upper_changed) or 'none'}")
if held_changed:
    print(f"gds_layers: FAIL, M1 or a layer below it changed: {', '.join(held_changed)}")
    sys.exit(1)
print("gds_layers: M1 and every layer below it are unchanged")
