#!/usr/bin/env python3
# A copy of a 1.4 DEF whose first net made by the change has an M1 wire more,
# which the change's configuration script must refuse to except
#   broken_def_m1.py FINAL.def BROKEN.def

import re
import sys

source, target = sys.argv[1:3]
done = None
with open(source) as inp, open(target, "w") as out:
    net = None
    for line in inp:
        out.write(line)
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        if done is None and net and net.startswith("eco2_") and "+ ROUTED" in line:
            x, y = map(int, re.search(r"\( (-?\d+) (-?\d+)", line).groups())
            out.write(f"      NEW M1 ( {x} {y} ) ( {x + 36} * )\n")
            done = net
if done is None:
    sys.exit("broken def: no routed net of the change")
print(f"broken def: an M1 wire added to {done}")
