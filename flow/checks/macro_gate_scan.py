#!/usr/bin/env python3
"""Drive and test enable of the macros' clock gates: macro_gate_scan.py NETLIST.v LIBERTY..."""

import gzip
import re
import sys

MACRO = re.compile(r"^fakeram_")
MACRO_CLOCK = "clk"
MACRO_COUNT = 16
STRONG_GATE = re.compile(r"^ICGx[45]_ASAP7_75t_")
ANY_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_")
SCAN_ENABLE = "scan_en"
PATH_LIMIT = 200


# Liberty: direction and function of each pin and bus of each cell
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    groups = r'\b(cell|pin|bus)\s*\(([^()]*)\)\s*\{|(\{)|(\})|\b(direction|function)\s*:\s*("[^"]*"|[^;\n]+)'
    for match in re.finditer(groups, text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {}
            elif len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]][name] = {}
        elif match.group(3):
            stack.append(("group", ""))
        elif match.group(4):
            if not stack:
                sys.exit(f"macro_gate_scan: {path}: a group closes that was never opened")
            stack.pop()
        elif len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
            cells[stack[-2][1]][stack[-1][1]][match.group(5)] = match.group(6).strip().strip('"')
    if stack:
        sys.exit(f"macro_gate_scan: {path}: {len(stack)} groups left open")


def one_to_one(cell, pins, inverted):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
    return function == ("!" if inverted else "") + inputs[0]


# Netlist: ports, instances and the nets on their pins
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
SIGNAL = re.compile(rf"\s*({NAME})\s*(\[\s*\d+\s*\])?\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bB][01xXzZ]+\s*$")
INSTANCE = re.compile(rf"^\s*({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def net_names(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        names = []
        for part in expression[1:-1].split(","):
            names.extend(net_names(part, where))
        return names
    if CONSTANT.match(expression):
        return [expression.replace(" ", "")]
    match = SIGNAL.match(expression)
    if not match:
        sys.exit(f"macro_gate_scan: unread connection {expression!r} in {where}")
    name = match.group(1).strip()
    return [name + re.sub(r"\s", "", match.group(2) or "")]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"macro_gate_scan: no module in {path}")
    if re.search(r"\bmodule\b", body.group(3)):
        sys.exit(f"macro_gate_scan: {path} holds more than one module")

    ports = {}
    instances = {}
    assigns = []
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                bits = [""]
                if declaration.group(2):
                    low, high = sorted(int(end) for end in re.findall(r"\d+", declaration.group(2)))
                    bits = [f"[{bit}]" for bit in range(low, high + 1)]
                for name in declaration.group(3).split(","):
                    for bit in bits:
                        ports[name.strip() + bit] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(.*?)=(.*)$", statement, re.S)
        if assign:
            assigns.append((net_names(assign.group(1), statement), net_names(assign.group(2), statement)))
            continue
        instance = INSTANCE.match(statement)
        if not instance or "#" in statement:
            sys.exit(f"macro_gate_scan: unread statement {statement[:80]!r} in {path}")
        cell, name = instance.group(1).strip(), instance.group(2).strip()
        if PIN.sub("", instance.group(3)).strip(" \t\n,"):
            sys.exit(f"macro_gate_scan: unread connections of {display(name)} in {path}")
        pins = {pin: net_names(expression, name) for pin, expression in PIN.findall(instance.group(3))}
        instances[name] = (cell, pins)
    return ports, instances, assigns


def display(name):
    return name[1:] if name.startswith("\\") else name


def main():
    netlist, *libraries = sys.argv[1:]
    if not libraries:
        sys.exit("macro_gate_scan: no Liberty file given")
    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    ports, instances, assigns = read_netlist(netlist)
    if ports.get(SCAN_ENABLE) != "input":
        sys.exit(f"macro_gate_scan: {netlist} has no input port {SCAN_ENABLE}")

    # Drivers and loads of each net
    drivers = {}
    loads = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers.setdefault(name, []).append(("port", name, None))
    for (left, right) in assigns:
        if len(left) != len(right):
            sys.exit(f"macro_gate_scan: assign of {len(right)} bits to {len(left)} in {netlist}")
        for target, source in zip(left, right):
            drivers.setdefault(target, []).append(("assign", source, None))
            loads.setdefault(source, []).append(("assign", target, None))
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            if pins:
                sys.exit(f"macro_gate_scan: {cell} ({display(name)}) is in no Liberty file given")
            continue
        for pin, nets in pins.items():
            direction = cells[cell].get(pin, {}).get("direction")
            if direction is None:
                sys.exit(f"macro_gate_scan: {cell} has no pin {pin} in the Liberty files given")
            for net in nets:
                (drivers if direction == "output" else loads).setdefault(net, []).append(("pin", name, pin))

    misses = []

    # Macros and their gates
    macros = sorted(name for name, (cell, _) in instances.items() if MACRO.match(cell))
    if len(macros) != MACRO_COUNT:
        misses.append(f"{len(macros)} macros, not {MACRO_COUNT}")
    gates = {}
    for macro in macros:
        clock = instances[macro][1].get(MACRO_CLOCK, [])
        if len(clock) != 1:
            misses.append(f"macro {display(macro)} has no single net on its {MACRO_CLOCK} pin")
            continue
        sources = drivers.get(clock[0], [])
        if len(sources) != 1 or sources[0][0] != "pin":
            misses.append(f"macro {display(macro)}: its clock net {display(clock[0])} has {len(sources)} drivers"
                          " and no single cell pin among them")
            continue
        gate = sources[0][1]
        cell = instances[gate][0]
        if not ANY_GATE.match(cell):
            misses.append(f"macro {display(macro)} is clocked by {cell} {display(gate)}, not by a clock gate")
            continue
        if not STRONG_GATE.match(cell):
            misses.append(f"gate {display(gate)} of macro {display(macro)} is {cell}, not an x4 or x5 clock gate")
        sinks = loads.get(clock[0], [])
        if sinks != [("pin", macro, MACRO_CLOCK)]:
            others = ", ".join(display(sink[1]) for sink in sinks if sink[1] != macro)
            misses.append(f"gate {display(gate)} drives {len(sinks)} pins, not only the clock of macro "
                          f"{display(macro)} (also {others})")
        if gate in gates:
            misses.append(f"gate {display(gate)} clocks macros {display(gates[gate])} and {display(macro)}")
        gates[gate] = macro
    if len(gates) != MACRO_COUNT:
        misses.append(f"{len(gates)} macro clock gates, not {MACRO_COUNT}")
    for name, (cell, _) in sorted(instances.items()):
        if STRONG_GATE.match(cell) and name not in gates:
            misses.append(f"{cell} {display(name)} clocks no macro")

    # Test enable of each gate, traced back to the port
    rows = []
    for gate, macro in sorted(gates.items(), key=lambda item: display(item[0])):
        enable = instances[gate][1].get("SE", [])
        if len(enable) != 1:
            misses.append(f"gate {display(gate)} has no single net on SE")
            continue
        net = enable[0]
        buffers = inverters = 0
        seen = set()
        problem = None
        while net != SCAN_ENABLE:
            if CONSTANT.match(net):
                problem = f"is tied to {net}"
                break
            if net in seen or len(seen) > PATH_LIMIT:
                problem = f"comes from a loop or a chain of over {PATH_LIMIT} cells at net {display(net)}"
                break
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                problem = f"comes from net {display(net)}, which has {len(sources)} drivers"
                break
            kind, source, pin = sources[0]
            if kind == "port":
                problem = f"comes from port {source}, not from {SCAN_ENABLE}"
                break
            if kind == "assign":
                net = source
                continue
            cell, pins = instances[source]
            if one_to_one(cell, cells[cell], False):
                buffers += 1
            elif one_to_one(cell, cells[cell], True):
                inverters += 1
            else:
                problem = f"comes from pin {pin} of {cell} {display(source)}, neither a buffer nor an inverter"
                break
            inputs = [name for name in pins if cells[cell][name].get("direction") == "input"]
            if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
                problem = f"comes from {cell} {display(source)}, whose input is not connected"
                break
            net = pins[inputs[0]][0]
        if problem is None and inverters % 2:
            problem = f"comes from {SCAN_ENABLE} through an odd number of inverters ({inverters})"
        if problem:
            misses.append(f"gate {display(gate)}: its test enable {problem}")
            continue
        rows.append((display(gate), instances[gate][0], display(macro), buffers, inverters))

    for gate, cell, macro, buffers, inverters in rows:
        print(f"gate {gate:24} {cell:20} clocks {macro:24} SE from {SCAN_ENABLE}: "
              f"{buffers} buffers, {inverters} inverters")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"macro gates: FAIL, {len(misses)} misses in {netlist}")
        sys.exit(1)
    print(f"macro gates: PASS, {len(rows)} x4/x5 gates in {netlist}, each on one macro clock pin, "
          f"test enables from {SCAN_ENABLE} through up to {max(row[3] + row[4] for row in rows)} cells")


if __name__ == "__main__":
    main()
