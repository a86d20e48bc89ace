# A copy of a 1.4 GDS with one M1 rectangle more in the top cell, which the
# layer comparison with 1.3 must report as a change of M1
# klayout -zz -r tests/cases/broken_gds_m1.py -rd gds=FINAL.gds -rd out=BROKEN.gds

import klayout.db as db

layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
box = top.bbox()
m1 = layout.layer(19, 0)
centre = box.center()
top.shapes(m1).insert(db.Box(centre.x, centre.y, centre.x + 18, centre.y + 500))
layout.write(out)  # noqa: F821 (set by -rd)
print(f"broken gds: one M1 rectangle added at {centre.x / 1000.0} {centre.y / 1000.0} um")
