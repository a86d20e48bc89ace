#!/usr/bin/env python3
"""Cells that an ECO added to a layout, for the picture's marks.

    eco_cells.py BEFORE.def AFTER.def [PATCH_REASONS.tsv] > CELLS.tsv

The added cells are the components of AFTER.def whose names BEFORE.def does
not hold, the rule by which flow/eco1.tcl counts them; fill (FILLER* and
DECAP* cells), which is placed again around the new cells, is left out. Each
line gives the name as the DEF writes it, the master and the reason: the one
of the patch's reasons file if it lists the cell, else "added by timing
repair" (the hold buffers of the ECO's repair). A cell of the reasons file
that neither is added nor was removed is an error: the file and the layouts
do not belong together.
"""

import sys

FILL = ("FILLER", "DECAP")


def components(path):
    """Name to master of the components of a DEF."""
    cells = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    cells[words[1]] = words[2]
    if not cells:
        sys.exit(f"eco_cells: no components in {path}")
    return cells


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().split("\n\n")[1])
    before = components(sys.argv[1])
    after = components(sys.argv[2])
    reasons = {}
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as file:
            for line in file:
                if line.strip():
                    name, _, reason = line.rstrip("\n").partition("\t")
                    reasons[name] = reason

    added = sorted(name for name, master in after.items()
                   if name not in before and not master.startswith(FILL))
    removed = [name for name, master in before.items()
               if name not in after and not master.startswith(FILL)]
    stray = [name for name in reasons if name not in added and name not in removed]
    if stray:
        sys.exit(f"eco_cells: {len(stray)} cells of {sys.argv[3]} are neither added nor removed, "
                 f"first {stray[0]}")
    repair = 0
    for name in added:
        reason = reasons.get(name)
        if reason is None:
            reason = "added by timing repair"
            repair += 1
        print(f"{name}\t{after[name]}\t{reason}")
    print(f"eco_cells: {len(added)} cells added ({repair} by timing repair), "
          f"{len(removed)} removed, fill left out", file=sys.stderr)


if __name__ == "__main__":
    main()
