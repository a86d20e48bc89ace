#!/usr/bin/env python3
"""A copy of a netlist with one fault at one macro clock gate:
broken_macro_gates.py NETLIST.v OUT.v enable|tied|inverted|weak|loaded GATE"""

import re
import sys

netlist, out, fault, gate = sys.argv[1:]
with open(netlist) as file:
    text = file.read()

found = list(re.finditer(rf"^([ \t]*)(ICGx\d+\w*_ASAP7_75t_\w+)(\s+)\\{re.escape(gate)}\.u_icg\s*\(([^;]*)\);", text, re.M))
if len(found) != 1:
    sys.exit(f"broken_macro_gates: {len(found)} clock gates of {gate} in {netlist}")
instance = found[0]
pins = instance.group(4)
enable = re.search(r"\.SE\(([^()]*)\)", pins)
if not enable:
    sys.exit(f"broken_macro_gates: {gate} has no SE connection")


def with_enable(net):
    return pins[:enable.start(1)] + net + pins[enable.end(1):]


indent, cell, space = instance.group(1), instance.group(2), instance.group(3)
head = f"{indent}{cell}{space}\\{gate}.u_icg ("
if fault == "enable":
    gate_enable = re.search(r"\.ENA\(([^()]*)\)", pins).group(1).strip()
    replacement = head + with_enable(gate_enable) + ");"
    note = f"SE on its ENA net {gate_enable}"
elif fault == "tied":
    replacement = head + with_enable("1'b0") + ");"
    note = "SE tied low"
elif fault == "inverted":
    replacement = (f"{indent}wire broken_scan_en_n;\n"
                   f"{indent}INVx1_ASAP7_75t_L broken_scan_en_inverter (.A(scan_en), .Y(broken_scan_en_n));\n"
                   + head + with_enable("broken_scan_en_n") + ");")
    note = "SE from scan_en through one inverter"
elif fault == "weak":
    weak = re.sub(r"^ICGx\d+", "ICGx1", cell)
    replacement = f"{indent}{weak}{space}\\{gate}.u_icg (" + pins + ");"
    note = f"{cell} swapped for {weak}"
elif fault == "loaded":
    clock = re.search(r"\.GCLK\(([^()]*)\)", pins).group(1).strip()
    replacement = (instance.group(0) + "\n"
                   + f"{indent}BUFx2_ASAP7_75t_L broken_extra_load (.A({clock}), .Y(broken_extra_clock));")
    note = f"a buffer added on its output {clock}"
else:
    sys.exit(f"broken_macro_gates: unknown fault {fault}")

with open(out, "w") as file:
    file.write(text[:instance.start()] + replacement + text[instance.end():])
print(f"broken_macro_gates: {gate}: {note}")
