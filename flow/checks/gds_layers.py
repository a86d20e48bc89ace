# Layer-by-layer comparison of a metal-only change's GDS with its start:
# every layer from M1 down must be unchanged, and so must every metal and via
# layer outside the mask set that the change's sign-off entries give.
# klayout -zz -r flow/checks/gds_layers.py -rd start=OLD.gds -rd final=NEW.gds -rd config=CHANGE.toml
#
# Layers are compared as merged regions over the whole hierarchy, so a cell's
# own shapes count as much as the wires on top.

import re
import sys
import tomllib

import klayout.db as db

# Metal and via layers above M1 (GDS layer numbers of the platform's map)
UPPER = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
         100: "boundary", 101: "text", 110: "SRAMVT", 3: "P_SUB", 235: "die area"}

start_path, final_path, config_path = start, final, config  # noqa: F821 (set by -rd)

# Mask set as the configuration lists it, and the frozen check's held layers
text = open(config_path).read()
listed = re.findall(r"^# mask set = (\[.*\])$", text, re.M)
if len(listed) != 1:
    sys.exit(f"gds_layers: {config_path} must list the mask set once")
masks = tomllib.loads(f"masks = {listed[0]}")["masks"]
held = tomllib.loads(text)["frozen"]["layers"]
unknown = [name for name in masks if name not in UPPER.values()]
if not masks or unknown or set(masks) & set(held):
    sys.exit(f"gds_layers: mask set {masks} is empty, names no upper layer or meets the held layers {held}")
print(f"gds_layers: mask set {' '.join(masks)}")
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
    if name not in masks:
        held_changed.append(label)
        print(f"MISS: {label} differs: {count} polygons, {area:.4f} um2")
    else:
        print(f"gds_layers: {label} differs: {count} polygons, {area:.4f} um2")

upper_changed = sorted({label.split(" (")[0] for label in changed if label.split(" (")[0] in UPPER.values()},
                       key=lambda name: (int(re.sub(r"\D", "", name)), name[0] == "M"))
print(f"gds_layers: {len(keys)} layers compared; changed: {' '.join(upper_changed) or 'none'}")
if held_changed:
    print(f"gds_layers: FAIL, a layer outside the mask set changed: {', '.join(held_changed)}")
    sys.exit(1)
print("gds_layers: every layer outside the mask set is unchanged, M1 and those below it included")
