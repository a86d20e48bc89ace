#!/usr/bin/env python3
# Reset reach: the asynchronous assertion of a reset synchronizer's output must
# not reach the data input of a flop, latch or clock gate that the reset does
# not clear. The three-valued evaluation is conservative, so it can report a
# miss for a data input that is constant in reset but that it cannot prove so.

import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
import cell_models  # noqa: E402

X = 2
MACRO = re.compile(r"^fakeram_")
DEFAULT_RESETS = ["u_core_reset", "u_ring_reset"]
DEFAULT_TIES = {"scan_en": 0, "scan_mode": 0}
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class CheckError(Exception):
    pass


# Cell functions

class Function:
    """Truth table over named variables, evaluated on 0, 1 and X (2)."""

    def __init__(self, variables, evaluate):
        self.variables = tuple(variables)
        self.table = 0
        for index in range(1 << len(self.variables)):
            bits = [(index >> position) & 1 for position in range(len(self.variables))]
            if evaluate(bits):
                self.table |= 1 << index
        self.cache = {}

    def completions(self, values, free=None):
        base = 0
        unknown = []
        for position, value in enumerate(values):
            if position == free:
                continue
            if value == X:
                unknown.append(position)
            elif value:
                base |= 1 << position
        for combination in range(1 << len(unknown)):
            index = base
            for bit, position in enumerate(unknown):
                if (combination >> bit) & 1:
                    index |= 1 << position
            yield index

    def value(self, values):
        result = self.cache.get(values)
        if result is None:
            seen = set()
            for index in self.completions(values):
                seen.add((self.table >> index) & 1)
                if len(seen) == 2:
                    break
            result = seen.pop() if len(seen) == 1 else X
            self.cache[values] = result
        return result

    def depends(self, values, position):
        flip = 1 << position
        for index in self.completions(values, free=position):
            if ((self.table >> index) ^ (self.table >> (index | flip))) & 1:
                return True
        return False


def compile_expression(text, cell, allowed):
    try:
        python = cell_models.expression(text, cell)
    except SystemExit as stop:
        raise CheckError(str(stop.code)) from None
    variables = sorted(set(IDENTIFIER.findall(python)))
    unknown = [name for name in variables if name not in allowed]
    if unknown:
        raise CheckError(f"{cell}: function {text!r} uses {', '.join(unknown)}, which is not an input pin")
    code = eval(f"lambda {', '.join(variables)}: ({python}) & 1" if variables else f"lambda: ({python}) & 1")
    return Function(variables, lambda bits: code(*bits))


def statetable_function(cell, table_group, clock_pin):
    """Data function of a clock gate's latch while it is transparent."""
    name = cell["args"]
    parts = table_group["args"].split(",")
    inputs = parts[0].replace('"', " ").split()
    if clock_pin not in inputs:
        raise CheckError(f"{name}: statetable does not name the clock pin {clock_pin}")
    others = [pin for pin in inputs if pin != clock_pin]
    rows = []
    for row in table_group["attrs"].get("table", "").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise CheckError(f"{name}: unreadable statetable row {row.strip()!r}")
        rows.append((dict(zip(inputs, fields[0])), fields[2][0]))

    loading = [(levels, state) for levels, state in rows if state in ("L", "H")]
    clock_levels = {levels[clock_pin] for levels, _ in loading}
    if len(clock_levels) != 1 or clock_levels == {"-"}:
        raise CheckError(f"{name}: statetable has no single transparent clock level")

    def evaluate(bits):
        wanted = dict(zip(others, bits))
        results = set()
        for levels, state in loading:
            if all(levels[pin] in ("-", "H" if wanted[pin] else "L") for pin in others):
                results.add(state == "H")
        if len(results) != 1:
            raise CheckError(f"{name}: statetable does not give one value for {wanted}")
        return results.pop()

    return Function(others, evaluate)


class Model:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = set()
        self.outputs = {}
        self.data = None
        self.asynchronous = []


def cell_model(cell):
    name = cell["args"]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = {pin["args"] for pin in pins if pin["attrs"].get("direction") == "input"}
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    kinds = {group["kind"] for group in cell["groups"]}
    unsupported = kinds & {"ff_bank", "latch_bank", "test_cell"}
    if unsupported:
        raise CheckError(f"{name}: unsupported Liberty group {', '.join(sorted(unsupported))}")
    state_groups = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]

    if not state_groups:
        model = Model(name, "logic")
        model.inputs = inputs
        for pin in outputs:
            function = pin["attrs"].get("function")
            if function is None:
                raise CheckError(f"{name}/{pin['args']} has no function")
            model.outputs[pin["args"]] = compile_expression(function, name, inputs)
        return model

    if len(state_groups) != 1:
        raise CheckError(f"{name}: more than one ff, latch or statetable group")
    group = state_groups[0]
    for pin in outputs:
        if "function" not in pin["attrs"] and "state_function" not in pin["attrs"]:
            raise CheckError(f"{name}/{pin['args']} has no function")

    if group["kind"] == "statetable":
        if "clock_gating_integrated_cell" not in cell["attrs"]:
            raise CheckError(f"{name}: statetable outside a clock gate is not supported")
        clock = [pin["args"] for pin in pins if pin["attrs"].get("clock_gate_clock_pin") == "true"]
        if len(clock) != 1:
            raise CheckError(f"{name}: clock gate without exactly one clock pin")
        model = Model(name, "gate")
        model.data = statetable_function(cell, group, clock[0])
    else:
        model = Model(name, "flop" if group["kind"] == "ff" else "latch")
        attribute = "next_state" if group["kind"] == "ff" else "data_in"
        if attribute not in group["attrs"]:
            raise CheckError(f"{name}: {group['kind']} group has no {attribute}")
        model.data = compile_expression(group["attrs"][attribute], name, inputs)
        for control in ("clear", "preset"):
            if control in group["attrs"]:
                model.asynchronous.append(compile_expression(group["attrs"][control], name, inputs))
    # Outputs of state cells are unknown sources
    model.inputs = inputs
    model.outputs = {pin["args"]: None for pin in outputs}
    return model


def read_liberty(paths):
    models = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file {path} not found")
        try:
            root = cell_models.parse(cell_models.read_text(path))
        except SystemExit as stop:
            raise CheckError(f"{path}: {stop.code}") from None
        for library in root["groups"]:
            for group in library["groups"]:
                if group["kind"] == "cell":
                    models[group["args"]] = group
    return models


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|(\S)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
UNSUPPORTED = {"reg", "tri", "supply0", "supply1", "wand", "wor", "parameter", "localparam", "defparam",
               "always", "initial", "generate", "function", "task", "integer", "specify"}


def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", blank, text, flags=re.S)


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    width = int(size) if size else 32
    if base == "d":
        if any(digit in "xXzZ?" for digit in digits):
            bits = ["x"] * width
        else:
            bits = list(format(int(digits), "b"))
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xXzZ?":
                bits.extend(["x"] * step)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} not found")
        with open(path) as file:
            self.text = strip_comments(file.read())
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            escaped, plain, constant, number, other = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped, match.start()))
            elif plain is not None:
                self.tokens.append(("key" if plain in KEYWORDS or plain in UNSUPPORTED else "id", plain, match.start()))
            elif constant is not None:
                self.tokens.append(("const", constant, match.start()))
            elif number is not None:
                self.tokens.append(("num", number, match.start()))
            else:
                self.tokens.append(("punct", other, match.start()))
        self.position = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def where(self, index=None):
        index = self.position if index is None else index
        offset = self.tokens[index][2] if index < len(self.tokens) else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def fail(self, message, index=None):
        raise CheckError(f"{self.where(index)}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "", len(self.text))

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (text is not None and token[1] != text):
            wanted = text if text is not None else kind
            self.fail(f"expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def accept(self, text):
        token = self.peek()
        if token[0] in ("punct", "key") and token[1] == text:
            self.position += 1
            return True
        return False

    def parse(self):
        while self.peek()[0] != "end":
            start = self.position
            token = self.take()
            if token[1] != "module" or token[0] != "key":
                self.fail(f"unparsed statement starting {token[1]!r}", start)
            if self.module is not None:
                self.fail("more than one module: the netlist must be flat", start)
            self.module = self.take("id")[1]
            if self.accept("("):
                self.header()
            self.take("punct", ";")
            while not self.accept("endmodule"):
                self.statement()

    def header(self):
        if self.accept(")"):
            return
        direction = span = None
        while True:
            if self.peek()[1] in ("input", "output", "inout"):
                direction = self.take()[1]
                if self.peek()[1] == "wire":
                    self.take()
                span = self.range()
            name = self.take("id")[1]
            if direction:
                self.declare(direction, name, span)
            if self.accept(")"):
                return
            self.take("punct", ",")

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("num")[1])
        self.take("punct", ":")
        low = int(self.take("num")[1])
        self.take("punct", "]")
        return high, low

    def declaration(self, keyword):
        if self.peek()[1] == "wire":
            self.take()
        span = self.range()
        while True:
            self.declare(keyword, self.take("id")[1], span)
            if self.accept(";"):
                return
            self.take("punct", ",")

    def declare(self, keyword, name, span):
        if span:
            self.ranges[name] = span
        if keyword != "wire":
            for bit in self.expand(name, span):
                self.ports[bit] = keyword

    @staticmethod
    def expand(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def statement(self):
        start = self.position
        token = self.peek()
        if token[0] == "end":
            self.fail("netlist ends inside the module")
        if token[0] == "key":
            keyword = self.take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                while True:
                    target = self.expression()
                    self.take("punct", "=")
                    source = self.expression()
                    self.assigns.append((target, source, start))
                    if self.accept(";"):
                        break
                    self.take("punct", ",")
            else:
                self.fail(f"unparsed statement starting {keyword!r}", start)
            return
        if token[0] != "id":
            self.fail(f"unparsed statement starting {token[1]!r}", start)

        cell = self.take()[1]
        if self.accept("#"):
            self.take("punct", "(")
            depth = 1
            while depth:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.take("id")[1]
        if self.peek()[1] == "[":
            self.fail(f"instance array {name} is not supported", start)
        self.take("punct", "(")
        pins = {}
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail(f"instance {name} uses positional connections", start)
                pin = self.take("id")[1]
                self.take("punct", "(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take("punct", ")")
                if self.accept(")"):
                    break
                self.take("punct", ",")
        self.take("punct", ";")
        self.instances.append((cell, name, pins, start))

    def expression(self):
        token = self.peek()
        if self.accept("{"):
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("punct", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.accept("}"):
                    return bits
                self.take("punct", ",")
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "num":
            self.take()
            return constant_bits(f"'d{token[1]}")
        name = self.take("id")[1]
        if self.accept("["):
            high = int(self.take("num")[1])
            if self.accept(":"):
                low = int(self.take("num")[1])
                self.take("punct", "]")
                return self.expand(name, (high, low))
            self.take("punct", "]")
            return [f"{name}[{high}]"]
        return self.expand(name, self.ranges.get(name))


# Design graph

class Design:
    def __init__(self, netlist, libraries):
        self.nodes = []
        self.elements = []
        self.macros = {}
        self.driver = {}
        self.readers = {}
        self.macro_nets = set()
        self.instances = {}
        self.physical = 0
        models = {}

        for cell, name, pins, start in netlist.instances:
            if name in self.instances:
                netlist.fail(f"instance {name} appears twice", start)
            self.instances[name] = (cell, pins)
            if cell not in models:
                if cell in libraries:
                    models[cell] = cell_model(libraries[cell])
                elif MACRO.match(cell):
                    models[cell] = Model(cell, "macro")
                elif cell_models.PHYSICAL.match(cell):
                    models[cell] = Model(cell, "physical")
                else:
                    netlist.fail(f"cell {cell} of {name} is in no Liberty file given", start)
            model = models[cell]

            if model.kind == "physical":
                if any(pins.values()):
                    netlist.fail(f"physical cell {name} ({cell}) has connections but no Liberty model", start)
                self.physical += 1
                continue
            if model.kind == "macro":
                self.macros[cell] = self.macros.get(cell, 0) + 1
                for bits in pins.values():
                    self.macro_nets.update(bits)
                continue

            connections = {}
            for pin, bits in pins.items():
                if pin not in model.inputs and pin not in model.outputs:
                    netlist.fail(f"{name} ({cell}) has no pin {pin} in the Liberty model", start)
                if len(bits) > 1:
                    netlist.fail(f"{name} ({cell}) pin {pin} is connected to {len(bits)} bits", start)
                if bits:
                    connections[pin] = bits[0]
            for pin, net in connections.items():
                if pin in model.outputs:
                    if net.startswith("1'b"):
                        netlist.fail(f"{name} ({cell}) output {pin} drives a constant", start)
                    self.drive(net, (name, pin), netlist, start)

            if model.kind == "logic":
                outputs = []
                for pin, function in model.outputs.items():
                    if pin in connections:
                        nets = tuple(connections.get(variable, "1'bx") for variable in function.variables)
                        outputs.append((connections[pin], function, nets))
                self.add_node(name, outputs)
            else:
                nets = tuple(connections.get(variable, "1'bx") for variable in model.data.variables)
                asynchronous = [(function, tuple(connections.get(variable, "1'bx") for variable in function.variables))
                                for function in model.asynchronous]
                self.elements.append((name, model, nets, asynchronous))

        identity = Function(["A"], lambda bits: bits[0])
        for target, source, start in netlist.assigns:
            if len(source) < len(target):
                source = ["1'b0"] * (len(target) - len(source)) + source
            source = source[-len(target):]
            for net, origin in zip(target, source):
                if net.startswith("1'b"):
                    netlist.fail("assign to a constant", start)
                self.drive(net, ("assign", net), netlist, start)
                self.add_node(f"assign {net}", [(net, identity, (origin,))])

        self.ports = netlist.ports
        for net, direction in self.ports.items():
            if direction == "input":
                self.drive(net, ("port", net), netlist, 0)
        self.order = self.levelize()

    def drive(self, net, source, netlist, start):
        if net in self.driver:
            other = self.driver[net]
            netlist.fail(f"net {net} has two drivers ({other[0]}/{other[1]} and {source[0]}/{source[1]})", start)
        self.driver[net] = source

    def add_node(self, name, outputs):
        index = len(self.nodes)
        self.nodes.append((name, outputs))
        for _, _, nets in outputs:
            for net in set(nets):
                self.readers.setdefault(net, []).append(index)

    def levelize(self):
        produced = {}
        for index, (_, outputs) in enumerate(self.nodes):
            for net, _, _ in outputs:
                produced[net] = index
        waiting = []
        ready = []
        for index, (_, outputs) in enumerate(self.nodes):
            inputs = {net for _, _, nets in outputs for net in nets if net in produced}
            waiting.append(len(inputs))
            if not inputs:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in {net for net, _, _ in self.nodes[index][1]}:
                for reader in set(self.readers.get(net, ())):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.nodes):
            stuck = [self.nodes[index][0] for index in range(len(self.nodes)) if waiting[index] > 0]
            raise CheckError(f"combinational loop: {len(stuck)} cells on or behind it, first {stuck[0]}")
        return order

    def simulate(self, fixed, nodes=None, base=None):
        values = dict(base) if base is not None else {"1'b0": 0, "1'b1": 1}
        values.update(fixed)
        for index in self.order:
            if nodes is not None and index not in nodes:
                continue
            for net, function, nets in self.nodes[index][1]:
                if net in fixed:
                    continue
                values[net] = function.value(tuple(values.get(input_net, X) for input_net in nets))
        return values


# Reset check

def live_positions(function, nets, values, cone):
    present = tuple(values.get(net, X) for net in nets)
    return [position for position, net in enumerate(nets)
            if net in cone and function.depends(present, position)]


def check_reset(design, reset, net, tied):
    if tied.get(net, X) != X:
        raise CheckError(f"the {reset} output {net} is constant with the ties applied")

    # Fan-out cone through live pins
    cone = {net}
    frontier = [net]
    cone_nodes = set()
    while frontier:
        current = frontier.pop()
        for index in design.readers.get(current, ()):
            cone_nodes.add(index)
            for output, function, nets in design.nodes[index][1]:
                if output not in cone and live_positions(function, nets, tied, cone):
                    cone.add(output)
                    frontier.append(output)

    asserted = design.simulate({net: 0}, nodes=cone_nodes, base=tied)
    reached = cleared = 0
    misses = []
    for name, model, nets, asynchronous in design.elements:
        if name.startswith(reset + "."):
            continue
        positions = live_positions(model.data, nets, tied, cone)
        if not positions:
            continue
        reached += 1
        data = model.data.value(tuple(asserted.get(item, X) for item in nets))
        forced = any(function.value(tuple(asserted.get(item, X) for item in inputs)) == 1
                     for function, inputs in asynchronous)
        if data != X or forced:
            cleared += 1
            continue
        pins = "/".join(model.data.variables[position] for position in positions)
        misses.append(f"MISS: {name} ({model.name}) pin {pins}: the {reset} assertion reaches it, "
                      f"and it loads without being cleared by that reset")
    macro_inputs = sum(1 for item in cone if item in design.macro_nets and item in design.driver)
    return reached, cleared, misses, macro_inputs


def reset_net(design, reset):
    mux = f"{reset}.u_test_mux"
    if mux not in design.instances:
        raise CheckError(f"reset synchronizer {reset} not found (no instance {mux})")
    _, pins = design.instances[mux]
    if len(pins.get("Y", [])) != 1:
        raise CheckError(f"{mux} has no net on its Y pin")
    return pins["Y"][0]


def main():
    parser = argparse.ArgumentParser(description="Check that no asynchronously asserted reset reaches "
                                     "the data input of a flop, latch or clock gate that it does not clear.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--reset", action="append", metavar="INSTANCE",
                        help="reset synchronizer instance (default: u_core_reset and u_ring_reset)")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1",
                        help="input port held constant (scan_en=0 and scan_mode=0 are always applied unless overridden)")
    arguments = parser.parse_args()

    ties = dict(DEFAULT_TIES)
    for item in arguments.tie:
        port, _, value = item.partition("=")
        if value not in ("0", "1") or not port:
            raise CheckError(f"tie {item!r} is not PORT=0 or PORT=1")
        ties[port] = int(value)

    libraries = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, libraries)

    fixed = {}
    for port, value in ties.items():
        bits = Netlist.expand(port, netlist.ranges.get(port)) if "[" not in port else [port]
        if not all(design.ports.get(bit) == "input" for bit in bits):
            raise CheckError(f"tie port {port} is not an input port of {netlist.module}")
        fixed.update({bit: value for bit in bits})
    tied = design.simulate(fixed)

    read = set(design.readers) | {net for _, _, nets, _ in design.elements for net in nets}
    undriven = sorted(net for net in read
                      if net not in design.driver and net not in design.macro_nets and not net.startswith("1'b"))

    counts = {}
    for _, model, _, _ in design.elements:
        counts[model.kind] = counts.get(model.kind, 0) + 1
    print(f"reset_reach: {netlist.module}: {len(design.instances)} instances, {counts.get('flop', 0)} flops, "
          f"{counts.get('latch', 0)} latches, {counts.get('gate', 0)} clock gates, "
          f"{len(design.nodes)} logic cells and assigns, {design.physical} physical cells")
    macros = ", ".join(f"{cell} ({count})" for cell, count in sorted(design.macros.items()))
    print(f"reset_reach: macros with unknown outputs, inputs taken as ends: {macros or 'none'}")
    print(f"reset_reach: ties {' '.join(f'{port}={value}' for port, value in sorted(ties.items()))}")
    if undriven:
        print(f"reset_reach: {len(undriven)} undriven nets read as unknown, for example {undriven[0]}")

    resets = arguments.reset or DEFAULT_RESETS
    nets = {reset: reset_net(design, reset) for reset in resets}
    total = 0
    summaries = []
    for reset in resets:
        reached, cleared, misses, macro_inputs = check_reset(design, reset, nets[reset], tied)
        for line in misses:
            print(line)
        print(f"reset_reach: {reset} output net {nets[reset]} reaches {macro_inputs} macro input bits, "
              f"which are ends and not judged")
        total += len(misses)
        summaries.append(f"reset {reset}: {reached} elements reached, {cleared} cleared, {len(misses)} missed")
    for line in summaries:
        print(line)
    print("reset reach: PASS" if total == 0 else f"reset reach: FAIL ({total} misses)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_reach: error: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("reset_reach: error: the check stopped on an internal fault", file=sys.stderr)
        sys.exit(2)
