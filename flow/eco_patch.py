#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one.

    eco_patch.py ROUTED.v ROUTED.def NEW.v PATCH.tcl REPORT.txt LIBERTY...

Both netlists are simulated with the same random words on every register
output, macro output, clock gate output and input port, which keep their
names through the flow. A register, macro or output whose input differs
between them is a changed end. Its new cone is copied into the routed netlist
from the end back to the first net that the routed netlist already carries
(same words, or their complement through one inverter), and the cells that
then drive nothing are removed. PATCH.tcl holds the edits as calls of the
procedures in flow/eco1.tcl. The edit is simulated again before it is
written: every end of the patched netlist must carry the words of the new
one. The equivalence checks of the sign-off prove the result.
"""

import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "scan"))
from cell_models import expression, parse, read_text  # noqa: E402

sys.setrecursionlimit(100000)

WIDTH = 8192
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"

# Cells copied by name from a flop of the new netlist to its scan twin
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


# Liberty. The macros' files hold tables that the cell reader does not take,
# so only their pins' directions are read from them.
def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        if "fakeram" in os.path.basename(path):
            name = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text).group(1)
            directions = dict(re.findall(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", text))
            cells[name] = {"directions": directions, "outputs": {}}
            continue
        for cell in parse(text)["groups"][0]["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = [group for group in cell["groups"] if group["kind"] == "pin"]
            sequential = any(group["kind"] in ("ff", "latch", "statetable") for group in cell["groups"])
            outputs = {}
            directions = {}
            for pin in pins:
                directions[pin["args"]] = pin["attrs"].get("direction")
                if pin["attrs"].get("direction") == "output":
                    function = pin["attrs"].get("function")
                    outputs[pin["args"]] = None if sequential or function is None else expression(function, cell["args"])
            cells[cell["args"]] = {"directions": directions, "outputs": outputs}
    return cells


def direction(master, pin):
    return master["directions"].get(pin.split("[")[0])


# Verilog: one flat module of cell instances with named connections
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r"|\d+'b[01])?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", re.M)


def database_name(token):
    """The name under which the layout database keeps a Verilog identifier."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    text = read_text(path)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    for kind, high, low, name in PORT.findall(body):
        name = database_name(name)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        cell = cell.strip()
        if cell in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [bit for bit in re.findall(IDENT + r"|\d+'b[01]", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = database_name(bit)
            elif net:
                pins[pin] = database_name(net)
        instances[database_name(name)] = {"cell": cell, "pins": pins}
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            master = cells.get(instance["cell"])
            for pin, net in instance["pins"].items():
                if master is not None and direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        self.words = {}

    def is_boundary(self, name):
        master = self.cells.get(self.instances[name]["cell"])
        return master is None or not master["outputs"] or any(function is None for function in master["outputs"].values())

    def value(self, net):
        if net in self.words:
            return self.words[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        name, pin = source
        if name == "" or self.is_boundary(name):
            word = random_word(f"{name}/{pin}")
        else:
            instance = self.instances[name]
            master = self.cells[instance["cell"]]
            values = {input_pin: self.value(net) for input_pin, net in instance["pins"].items()
                      if direction(master, input_pin) == "input"}
            word = eval(master["outputs"][pin], {}, values) & MASK
        self.words[net] = word
        return word


def random_word(key):
    """The same words for the same register pin or port in both netlists."""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def read_locations(path):
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def ends(netlist):
    """Input pins of registers, macros and clock gates, and output ports."""
    found = {}
    for name, instance in netlist.instances.items():
        if instance["cell"] not in netlist.cells or not netlist.is_boundary(name):
            continue
        master = netlist.cells[instance["cell"]]
        for pin, net in instance["pins"].items():
            if direction(master, pin) == "input" and pin not in ("SE", "SI"):
                found[(name, pin)] = net
    # Scan outputs are tied low in the RTL and carry the chains in the layout
    for port, kind in netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out["):
            found[("", port)] = port
    return found


def main():
    routed_path, def_path, new_path, patch_path, report_path, *liberty = sys.argv[1:]
    cells = read_cells(liberty)
    routed = Netlist(routed_path, cells)
    new = Netlist(new_path, cells)
    locations = read_locations(def_path)

    # Routed nets by their words, skipping constants
    by_word = {}
    for net in list(routed.driver):
        word = routed.value(net)
        if word in (0, MASK):
            continue
        by_word.setdefault(word, []).append(net)

    # Nets of the new netlist that a new register reaches. Random words can
    # miss a rare condition on such a net (a register read at one address),
    # so these are never matched to a routed net, and an end that they reach
    # is changed whatever its words.
    reaches_new = {}

    def reaches(net):
        if net not in reaches_new:
            reaches_new[net] = False
            source = new.driver.get(net)
            if source is not None and source[0]:
                name = source[0]
                if new.is_boundary(name):
                    reaches_new[net] = name not in routed.instances
                else:
                    master = new.cells[new.instances[name]["cell"]]
                    reaches_new[net] = any(reaches(other) for pin, other in new.instances[name]["pins"].items()
                                           if direction(master, pin) == "input")
        return reaches_new[net]

    # Changed ends: compared pin by pin, registers and macros by name
    routed_ends = ends(routed)
    changed = []
    for end, net in sorted(ends(new).items()):
        name, pin = end
        if name and name not in routed.instances:
            changed.append((end, net, "new register"))
        elif reaches(net):
            changed.append((end, net, "reads a new register"))
        elif name and pin == "CLK":
            if routed.value(routed.instances[name]["pins"]["CLK"]) != new.value(net):
                raise SystemExit(f"eco_patch: clock of {name} differs, which a patch of data cones can't mend")
        elif new.value(net) != routed.value(routed_ends[end]):
            changed.append((end, net, "changed input"))

    # New registers and their scan twins
    edits = []
    added = []
    new_registers = {}
    for (name, pin), net, reason in changed:
        if reason == "new register" and name not in new_registers:
            cell = new.instances[name]["cell"]
            match = SCAN_TWIN.match(cell)
            if not match:
                raise SystemExit(f"eco_patch: new register {name} is a {cell}, which has no scan twin here")
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            output = PREFIX + "q_" + str(len(new_registers))
            edits.append(f"eco_flop {{{name}}} {twin} {output}")
            added.append((name, twin, "new register of the change, a scan flop"))
            new_registers[name] = output

    # Cone copy, memoized on the new netlist's nets
    made = {}
    counter = [0]

    def nearest(candidates, place, clock=False):
        # A clock pin goes on a leaf of the tree: a net that clocks registers
        if clock:
            candidates = [net for net in candidates if any(pin == "CLK" for _, pin in routed.loads.get(net, []))
                          and routed.driver[net][0] in locations]

        def distance(net):
            source = routed.driver[net][0]
            where = locations.get(source, (1 << 40, 1 << 40))
            return abs(where[0] - place[0]) + abs(where[1] - place[1]), len(routed.loads.get(net, []))
        return min(candidates, key=distance)

    def realize(net, place, end_name, clock=False):
        if clock:
            return nearest(by_word[new.value(net)], place, clock=True)
        if net in made:
            return made[net]
        word = new.value(net)
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: the new cone of {end_name} needs a constant at {net}")
        # A net that none of the patterns sets or clears is copied, not matched
        if word in by_word and not reaches(net):
            result = nearest(by_word[word], place)
        else:
            source = new.driver[net]
            name, pin = source
            if name in new_registers:
                result = new_registers[name]
            elif name == "" or new.is_boundary(name):
                if name and name not in routed.instances:
                    raise SystemExit(f"eco_patch: {name} is not in the routed netlist")
                raise SystemExit(f"eco_patch: no routed net carries {name or pin}/{pin}")
            elif (MASK ^ word) in by_word and not reaches(net):
                counter[0] += 1
                inverter = f"{PREFIX}cell_{counter[0]}"
                result = f"{PREFIX}net_{counter[0]}"
                source_net = nearest(by_word[MASK ^ word], place)
                edits.append(f"eco_cell {{{inverter}}} INVx1_ASAP7_75t_L {{{result}}} {{Y}} {{A {{{source_net}}}}}")
                added.append((inverter, "INVx1_ASAP7_75t_L", f"cone of {end_name}"))
            else:
                instance = new.instances[name]
                inputs = []
                for input_pin, input_net in instance["pins"].items():
                    if direction(cells[instance["cell"]], input_pin) == "input":
                        inputs.append(f"{input_pin} {{{realize(input_net, place, end_name)}}}")
                counter[0] += 1
                cell_name = f"{PREFIX}cell_{counter[0]}"
                result = f"{PREFIX}net_{counter[0]}"
                edits.append(f"eco_cell {{{cell_name}}} {instance['cell']} {{{result}}} {{{pin}}} {{{' '.join(inputs)}}}")
                added.append((cell_name, instance["cell"], f"cone of {end_name}"))
        made[net] = result
        return result

    # A new register's place: the middle of the routed registers and macros
    # that its cone reads and that read it
    def neighbourhood(register):
        found = []
        seen = set()
        stack = [new.instances[register]["pins"]["D"], new.instances[register]["pins"]["QN"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cells_on_net = [new.driver.get(net, ("", ""))] + new.loads.get(net, [])
            for name, pin in cells_on_net:
                if not name or name == register:
                    continue
                if name in locations:
                    if new.is_boundary(name):
                        found.append(locations[name])
                        continue
                if name in new.instances and not new.is_boundary(name):
                    stack.extend(new.instances[name]["pins"].values())
        if not found:
            raise SystemExit(f"eco_patch: no placed neighbour of {register}")
        return (sum(x for x, _ in found) // len(found), sum(y for _, y in found) // len(found))

    reconnected = []
    for (name, pin), net, reason in changed:
        if not name:
            raise SystemExit(f"eco_patch: output {pin} changed, which this patch does not handle")
        if name in new_registers:
            place = neighbourhood(name)
        else:
            place = locations.get(name, (0, 0))
        source = realize(net, place, name, clock=pin == "CLK")
        edits.append(f"eco_connect {{{name}}} {pin} {{{source}}}")
        reconnected.append((name, pin, source, reason))

    # Apply the edit to the routed netlist's connectivity, then remove what
    # drives nothing
    for name, (cell, output) in [(name, (twin, new_registers[name])) for name, twin, _ in added
                                 if name in new_registers]:
        routed.instances[name] = {"cell": cell, "pins": {"QN": output}}
        routed.driver[output] = (name, "QN")
    for line in edits:
        if line.startswith("eco_cell "):
            match = re.match(r"eco_cell \{(\S+)\} (\S+) \{(\S+)\} \{(\w+)\} \{(.*)\}$", line)
            name, cell, output, pin, inputs = match.groups()
            pins = dict(re.findall(r"(\w+) \{(\S+)\}", inputs))
            pins[pin] = output
            routed.instances[name] = {"cell": cell, "pins": pins}
            routed.driver[output] = (name, pin)
            for input_pin, input_net in pins.items():
                if input_pin != pin:
                    routed.loads.setdefault(input_net, []).append((name, input_pin))
    for name, pin, source, _ in reconnected:
        instance = routed.instances[name]
        old = instance["pins"].get(pin)
        if old is not None:
            routed.loads[old] = [load for load in routed.loads.get(old, []) if load != (name, pin)]
        instance["pins"][pin] = source
        routed.loads.setdefault(source, []).append((name, pin))

    removed = []
    candidates = []
    for (name, pin), _, reason in changed:
        if reason != "new register":
            candidates.append(routed_ends[(name, pin)])
    while candidates:
        net = candidates.pop()
        if routed.loads.get(net) or net in routed.ports:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "" or source[0].startswith(PREFIX):
            continue
        name = source[0]
        if name not in routed.instances or routed.is_boundary(name):
            continue
        instance = routed.instances.pop(name)
        outputs = cells[instance["cell"]]["outputs"]
        if any(routed.loads.get(other) for pin, other in instance["pins"].items() if pin in outputs):
            routed.instances[name] = instance
            continue
        for pin, other in instance["pins"].items():
            if pin in outputs:
                routed.driver.pop(other, None)
            else:
                routed.loads[other] = [load for load in routed.loads.get(other, []) if load[0] != name]
                candidates.append(other)
        edits.append(f"eco_remove {{{name}}}")
        removed.append((name, instance["cell"], "drives nothing after the patch"))

    # Simulation of the patched netlist against the new one, at every end
    routed.words = {}
    misses = []
    patched_ends = ends(routed)
    for end, net in ends(new).items():
        if end[1] == "CLK":
            continue
        if end not in patched_ends:
            misses.append(f"{end} is missing")
        elif new.value(net) != routed.value(patched_ends[end]):
            misses.append(f"{end} differs")
    if misses:
        raise SystemExit("eco_patch: the patched netlist differs from the new one at\n  " + "\n  ".join(misses[:20]))

    with open(patch_path, "w") as file:
        file.write("# Written by flow/eco_patch.py: the edits from the routed netlist to the resynthesized one\n")
        file.write("\n".join(edits) + "\n")
    with open(os.path.splitext(patch_path)[0] + "_reasons.tsv", "w") as file:
        for name, cell, reason in added + removed:
            file.write(f"{name}\t{reason}\n")
    with open(report_path, "w") as file:
        file.write(f"changed ends: {len(changed)}\n")
        for (name, pin), _, reason in changed:
            file.write(f"  {name}/{pin}: {reason}\n")
        file.write(f"cells added: {len(added)}\n")
        for name, cell, reason in added:
            file.write(f"  {name} {cell}: {reason}\n")
        file.write(f"cells removed: {len(removed)}\n")
        for name, cell, reason in removed:
            file.write(f"  {name} {cell}: {reason}\n")
    print(f"eco_patch: {len(changed)} changed ends, {len(added)} cells added, {len(removed)} removed, "
          f"every end of the patched netlist matches the new one in {WIDTH} random patterns")


if __name__ == "__main__":
    main()
