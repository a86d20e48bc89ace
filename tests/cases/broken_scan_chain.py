#!/usr/bin/env python3
"""A copy of a netlist with one scan flop's scan input tied low, which cuts
its chain: broken_scan_chain.py NETLIST.v OUT.v"""

import re
import sys

netlist, out = sys.argv[1:]
with open(netlist) as file:
    text = file.read()

scan_inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(scan_inputs) < 1000:
    sys.exit(f"broken_scan_chain: only {len(scan_inputs)} scan inputs in {netlist}")

# The thousandth scan input in the file, somewhere inside one chain
cut = scan_inputs[999]
with open(out, "w") as file:
    file.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"broken_scan_chain: scan input on net {cut.group(1).strip()} tied low")
