#!/usr/bin/env python3
"""Late change 2 (CONTROL.filter_disable) mapped onto the spare cells of a
routed 1.3 layout, as connections alone.

    eco2_patch.py [--core-copy=config|cut] [--core-buffer=copy|clear] NETLIST.v LAYOUT.def SPARES.tsv OUT_DIR LIBERTY...

The nets that the patch joins are found by simulation of the netlist against
the RTL's functions, never by name: random register and input values, with the
recent-request filter given planted matches so that its hit is seen. The
filter's hit leaves the filter as partial terms that synthesis merged with the
waiting lines' matches, so the cut is the net where all of them have met (the
drop that the accept inverts); the patch feeds its loads with
(drop & !filter_disable) | other, where other is the drop with every filter
term at rest. OUT_DIR receives patch.tcl (the edits), patch.tsv (the spares
taken), changed_nets.txt, crossing.toml and cut.txt (the findings).
"""

import itertools
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "scan"))
import cell_models  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARE_CAP = 20
BUFFER_DISTANCE_UM = 60.0
ROW_BAND_UM = 2.0
CROWDED_M4 = 0.30
M4_PITCH_UM = 0.048

rng = random.Random(20261224)


def rand(density=0.5):
    value = rng.getrandbits(WIDTH)
    if density == 0.125:
        value &= rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)
    elif density == 0.75:
        value |= rng.getrandbits(WIDTH)
    return value


def fail(text):
    sys.exit(f"eco2_patch: {text}")


# Liberty: output functions of combinational cells, outputs of sequential ones
def read_liberty(paths):
    functions, sequential = {}, {}
    for path in paths:
        root = cell_models.parse(cell_models.read_text(path))
        for library in root["groups"]:
            for cell in library["groups"]:
                if cell["kind"] != "cell":
                    continue
                kinds = {group["kind"] for group in cell["groups"]}
                pins = [g for g in cell["groups"] if g["kind"] == "pin"]
                outputs = [p for p in pins if p["attrs"].get("direction") == "output"]
                if kinds & {"ff", "latch", "statetable"}:
                    sequential[cell["args"]] = [p["args"] for p in outputs]
                    continue
                table = {}
                for pin in outputs:
                    function = pin["attrs"].get("function")
                    if function is None:
                        continue
                    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    table[pin["args"]] = compile(text, cell["args"], "eval")
                functions[cell["args"]] = table
    return functions, sequential


# Netlist: instances with their pin connections, input ports
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(");")
    inputs = []
    for match in PORT.finditer(text):
        if match.group(1) is None:
            inputs.append(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            inputs += [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    cells = {}
    for match in INSTANCE.finditer(text, header_end + 2):
        master, name = match.group(1), plain(match.group(2))
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        cells[name] = (master, {p.group(1): p.group(2).strip() for p in PIN.finditer(match.group(3).strip())})
    return cells, inputs


def read_positions(path):
    positions = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def m4_use_by_row(path, x_low, x_high):
    """Share of the M4 tracks that routed wires take in each band of rows
    between x_low and x_high, by band number (y // ROW_BAND_UM)"""
    units = 1000.0
    used = defaultdict(float)
    in_nets = False
    segment = re.compile(r"(?:ROUTED|NEW) M4 \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and " M4 " in line:
            for match in segment.finditer(line):
                if match.group(4) != "*":
                    continue
                x_end = match.group(3)
                x1, y = int(match.group(1)) / units, int(match.group(2)) / units
                x2 = x1 if x_end == "*" else int(x_end) / units
                length = min(max(x1, x2), x_high) - max(min(x1, x2), x_low)
                if length > 0:
                    used[int(y // ROW_BAND_UM)] += length
    tracks = ROW_BAND_UM / M4_PITCH_UM
    return {band: length / (tracks * (x_high - x_low)) for band, length in used.items()}


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or line.startswith("name"):
            continue
        name, master, cluster, domain, x, y = line.split("\t")
        spares.append({"name": name, "master": master, "cluster": int(cluster), "domain": domain,
                       "x": float(x), "y": float(y)})
    return spares


def kind_of(master):
    for prefix, kind in (("SDFH", "flop"), ("NAND2", "nand2"), ("NOR2", "nor2"), ("INV", "inv"),
                         ("AO22", "ao22"), ("XOR2", "xor2"), ("BUF", "buf"), ("TIEHI", "tiehi"), ("TIELO", "tielo")):
        if master.startswith(prefix):
            return kind
    return "other"


class Design:
    def __init__(self, cells, inputs, functions, sequential):
        self.cells, self.inputs = cells, inputs
        self.functions, self.sequential = functions, sequential
        self.driver, self.loads = {}, defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if net.startswith("{") or re.match(r"\d+'b", net):
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs_of(self, master):
        if master in self.sequential:
            return set(self.sequential[master])
        if master in self.functions:
            return set(self.functions[master])
        return {"rd_out", "GCLK", "Y", "QN", "Q", "H", "L"}

    def is_sequential(self, name):
        master = self.cells[name][0]
        return master in self.sequential or master not in self.functions

    def register(self, key):
        found = [name for name in self.cells if name.split("$")[0] == key and self.is_sequential(name)]
        if len(found) != 1:
            fail(f"register {key}: {len(found)} flops match")
        return found[0]


def simulate(design, q_values, input_values):
    """Signatures of every net: flop outputs from q_values (QN is inverted),
    macro outputs and unlisted flops random, the logic evaluated in order."""
    value = {}
    for net in design.inputs:
        value[net] = input_values.get(net, rand())
    for name, (master, pins) in design.cells.items():
        if not design.is_sequential(name):
            continue
        q = q_values.get(name)
        if q is None:
            q = q_values[name] = rand()
        for pin, net in pins.items():
            if pin == "QN":
                value[net] = ~q & MASK
            elif pin == "Q":
                value[net] = q
            elif net.startswith("{"):
                for bit in net.strip("{}").split(","):
                    value[bit.strip()] = rand()
            elif pin in ("rd_out", "GCLK"):
                value[net] = rand()
    pending = {}
    ready = []
    consumers = defaultdict(list)
    for name, (master, pins) in design.cells.items():
        if design.is_sequential(name):
            continue
        table = design.functions[master]
        if not table:
            continue
        inputs = [net for pin, net in pins.items() if pin not in table]
        missing = [net for net in inputs if net not in value]
        for net in missing:
            consumers[net].append(name)
        pending[name] = len(missing)
        if not missing:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = design.cells[name]
        table = design.functions[master]
        scope = {pin: value[net] for pin, net in pins.items() if pin not in table}
        for pin, code in table.items():
            if pin not in pins:
                continue
            if not code.co_names:
                value[pins[pin]] = MASK if eval(code) else 0
            else:
                value[pins[pin]] = eval(code, {}, scope) & MASK
            for consumer in consumers.pop(pins[pin], []):
                pending[consumer] -= 1
                if pending[consumer] == 0:
                    ready.append(consumer)
    unevaluated = [name for name, count in pending.items() if count]
    if unevaluated:
        fail(f"{len(unevaluated)} cells left unevaluated (a combinational loop?), e.g. {unevaluated[:3]}")
    return value


def constant_fix(design, value):
    # Tie cells' functions are constants, which eval returns as plain ints
    for name, (master, pins) in design.cells.items():
        kind = kind_of(master)
        if kind == "tiehi":
            value[pins["H"]] = MASK
        elif kind == "tielo":
            value[pins["L"]] = 0


# Choices of spares that differ from release 1.4's, each with its first value
# the release's own
OPTIONS = {
    "core-copy": ("config", "cut"),
    "core-buffer": ("copy", "clear"),
}


def read_options(arguments):
    options = {name: values[0] for name, values in OPTIONS.items()}
    given = []
    while arguments and arguments[0].startswith("--"):
        name, _, choice = arguments.pop(0)[2:].partition("=")
        if name not in OPTIONS or choice not in OPTIONS[name]:
            fail(f"unknown option --{name}={choice}; known: "
                 + ", ".join(f"--{n}={'|'.join(v)}" for n, v in OPTIONS.items()))
        options[name] = choice
        given.append(name)
    return options, given


OPTION_EFFECTS = {
    ("core-copy", "config"): "the core copy is the free clk spare flop nearest cfg[11]",
    ("core-copy", "cut"): "the core copy is the free clk spare flop nearest the cut's driver, and its next-state "
                          "gates stand by it, so the held copy and the take travel instead of its QN",
    ("core-buffer", "copy"): "the core copy's buffer is the free spare buffer nearest the copy",
    ("core-buffer", "clear"): "the core copy's buffer is the free spare buffer nearest the midpoint of the copy and "
                              f"the gated drop, in rows where M4 between them is at most {CROWDED_M4:.0%} used",
}


def main():
    arguments = sys.argv[1:]
    options, given = read_options(arguments)
    if len(arguments) < 5:
        fail("usage: eco2_patch.py [--OPTION=VALUE...] NETLIST.v LAYOUT.def SPARES.tsv OUT_DIR LIBERTY...")
    netlist, layout_def, spare_list, out_dir = arguments[:4]
    functions, sequential = read_liberty(arguments[4:])
    cells, inputs = read_netlist(netlist)
    design = Design(cells, inputs, functions, sequential)
    positions = read_positions(layout_def)
    spares = read_spares(spare_list)
    os.makedirs(out_dir, exist_ok=True)
    report = []

    def say(text):
        report.append(text)
        print(text)

    for name in given:
        say(f"option --{name}={options[name]}: {OPTION_EFFECTS[(name, options[name])]}")

    # Register values. The filter's entries copy the missed line in planted
    # places; half of the patterns plant none, so that the filter's terms are
    # also seen at rest.
    q = {}

    def reg(key, density=0.5):
        name = design.register(key)
        if name not in q:
            q[name] = rand(density)
        return q[name]

    half = int("10" * (WIDTH // 2), 2) & MASK
    missed = [reg(f"u_scanner.missed_line[{bit}]") for bit in range(42)]
    hit = 0
    slot_match = []
    for slot in range(32):
        planted = rand(0.125) & half
        valid = reg(f"u_pf_filter.g_entry[{slot}].entry_valid", 0.75)
        equal = MASK
        for bit in range(42):
            name = design.register(f"u_pf_filter.g_entry[{slot}].entry_line[{bit}]")
            q[name] = (planted & missed[bit]) | (~planted & rand() & MASK)
            equal &= ~(q[name] ^ missed[bit]) & MASK
        slot_match.append(valid & equal)
        hit |= valid & equal
    address = [reg(f"u_ring_node.header_address[{bit}]", 0.125) for bit in range(6)]
    value = simulate(design, q, {})
    constant_fix(design, value)
    nets_by_signature = defaultdict(list)
    for net, signature in value.items():
        nets_by_signature[signature].append(net)

    def Q(key):
        return reg(key)

    def net_of(cell, pin):
        return design.cells[cell][1][pin]

    # RTL functions of the nets that the patch joins
    not_ = lambda x: ~x & MASK  # noqa: E731
    core_run = value[net_of("u_core_reset.u_test_mux", "Y")]
    ring_run = value[net_of("u_ring_reset.u_test_mux", "Y")]
    take = Q("u_config_sync.u_request_sync.sync_out") ^ Q("u_config_sync.core_ack")
    turn = not_(Q("u_config_sync.u_ack_sync.sync_out") ^ Q("u_config_sync.ring_request"))
    load = (ring_run | Q("u_config_sync.reset_age[3]")) & turn
    address_zero = not_(address[0] | address[1] | address[2] | address[3] | address[4] | address[5])
    data_state = Q("u_ring_node.state[1]") & not_(Q("u_ring_node.state[0]"))
    write_control = data_state & Q("u_ring_node.owned") & Q("u_ring_node.header_write") & address_zero
    ring_in3 = value["ring_in[3]"]

    def address_is(number):
        result = MASK
        for bit in range(6):
            result &= address[bit] if (number >> bit) & 1 else not_(address[bit])
        return result

    status_bit = 0
    for byte in range(8):
        status_bit |= address_is(0x10 + byte) & Q(f"u_config_sync.status_copy[{8 * byte + 3}]")
    read_data3 = (address_is(1) & Q("u_ring_node.registers[5]")) | (address_is(2) & Q("u_ring_node.registers[10]")) \
        | status_bit
    targets = {
        "core_run": core_run, "take": take, "core_keep": core_run & not_(take), "core_take": core_run & take,
        "ring_run": ring_run, "load": load, "ring_write": write_control & ring_run,
        "ring_keep": not_(write_control) & ring_run, "ring_in3": ring_in3, "control_address": address_zero,
        "read_data3": read_data3,
    }

    anchor = {}

    def place(net):
        if net in design.driver:
            return positions.get(design.driver[net][0])
        return None

    def usable(net):
        if net.startswith("clknet") or net.startswith("spare_"):
            return False
        driver = design.driver.get(net)
        if driver and design.cells[driver[0]][0].startswith("HB"):
            return False
        return bool(driver) or net in design.inputs

    literals = {}
    for variable, signature in targets.items():
        if signature in (0, MASK):
            fail(f"{variable} is constant in simulation: the patterns do not exercise it")
        found = {}
        for polarity, sig in ((True, signature), (False, not_(signature))):
            nets = sorted((net for net in nets_by_signature.get(sig, []) if usable(net)),
                          key=lambda net: (len(design.loads[net]) > 40, net))
            if nets:
                found[polarity] = nets[0]
        literals[variable] = found
        say(f"net {variable}: " + ", ".join(f"{'+' if p else '-'}{n}" for p, n in found.items()) if found
            else f"net {variable}: none")
    for variable in ("core_run", "take", "load", "ring_run", "ring_in3", "read_data3"):
        if not literals[variable]:
            fail(f"no net carries {variable}")

    # The filter's terms: nets driven only from its entries and the missed
    # line, and the first net that every path from them to a register passes
    filter_source = re.compile(r"^u_pf_filter\.g_entry\[\d+\]\.entry_(line|valid)|^u_scanner\.missed_line")
    entry_source = re.compile(r"^u_pf_filter\.g_entry")
    memo = {}
    sys.setrecursionlimit(200000)

    def support(net):
        if net in memo:
            return memo[net]
        driver = design.driver.get(net)
        if driver is None:
            result = (False, False)
        else:
            name = driver[0]
            master = design.cells[name][0]
            if design.is_sequential(name):
                result = (bool(filter_source.match(name)), bool(entry_source.match(name)))
            elif kind_of(master) in ("tiehi", "tielo"):
                result = (True, False)
            else:
                only, entries = True, False
                for pin, input_net in design.cells[name][1].items():
                    if pin in design.functions[master]:
                        continue
                    a, b = support(input_net)
                    only &= a
                    entries |= b
                result = (only, entries)
        memo[net] = result
        return result

    region = set()
    for net, (name, _) in design.driver.items():
        if not design.is_sequential(name) and support(net) == (True, True):
            region.add(net)

    def functional_loads(net):
        return [(name, pin) for name, pin in design.loads[net] if pin not in ("SI", "SE")]

    def output_net(name):
        master, pins = design.cells[name]
        outs = [pins[pin] for pin in design.outputs_of(master) if pin in pins]
        return outs[0] if outs else None

    boundary = sorted(net for net in region
                      if any(output_net(name) not in region for name, _ in functional_loads(net)))
    say(f"filter terms: {len(boundary)} nets leave the filter's logic ({len(region)} nets)")
    at_rest = {}
    quiet = not_(hit)
    for net in boundary:
        ones, zeros = value[net] & quiet, not_(value[net]) & quiet
        if ones and zeros:
            fail(f"filter term {net} is not constant while the filter misses")
        at_rest[net] = MASK if ones else 0
        say(f"  term {net} ({design.cells[design.driver[net][0]][0]}), at rest {1 if ones else 0}")

    # Nets downstream of the terms, in order of distance
    reach = defaultdict(set)
    frontier = list(boundary)
    for net in boundary:
        reach[net].add(net)
    order = []
    seen = set(boundary)
    while frontier:
        following = []
        for net in frontier:
            for name, pin in functional_loads(net):
                if design.is_sequential(name):
                    continue
                out = output_net(name)
                if out is None:
                    continue
                reach[out] |= reach[net]
                if out not in seen:
                    seen.add(out)
                    order.append(out)
                    following.append(out)
        frontier = following
        if len(order) > 5000:
            break

    def escapes_without(cut):
        stack = list(boundary)
        visited = set(stack)
        while stack:
            net = stack.pop()
            if net == cut:
                continue
            for name, pin in functional_loads(net):
                if design.is_sequential(name):
                    return True
                out = output_net(name)
                if out is None or out in visited:
                    continue
                visited.add(out)
                stack.append(out)
        return False

    drop = None
    for net in order:
        if reach[net] >= set(boundary) and not escapes_without(net):
            drop = net
            break
    if drop is None:
        fail("no single net joins every filter term")
    # The gates between the terms and the cut, and the nets that enter them
    between = set()
    stack = [drop]
    while stack:
        net = stack.pop()
        if net in between or net in boundary:
            continue
        between.add(net)
        name = design.driver[net][0]
        master, pins = design.cells[name]
        for pin, input_net in pins.items():
            if pin not in design.functions[master] and reach.get(input_net, set()) & set(boundary):
                stack.append(input_net)
    others = set()
    for net in between:
        name = design.driver[net][0]
        master, pins = design.cells[name]
        for pin, input_net in pins.items():
            if pin not in design.functions[master] and input_net not in between and input_net not in boundary:
                others.add(input_net)
    others = sorted(others)
    say(f"cut: {drop} (driven by {design.driver[drop][0]}, {design.cells[design.driver[drop][0]][0]}), "
        f"{len(between)} gates from the terms, other inputs {', '.join(others)}")
    if len(others) > 5:
        fail(f"{len(others)} other inputs meet the filter's terms before the cut: too many for the spares")

    def evaluate_between(assign, mask=MASK):
        values = dict(assign)
        pending = set(between)
        while pending:
            progress = False
            for net in sorted(pending):
                name = design.driver[net][0]
                master, pins = design.cells[name]
                inputs = {pin: n for pin, n in pins.items() if pin not in design.functions[master]}
                if not all(n in values for n in inputs.values()):
                    continue
                scope = {pin: values[n] for pin, n in inputs.items()}
                values[net] = eval(design.functions[master][[p for p in pins if pins[p] == net][0]], {}, scope) & mask
                pending.discard(net)
                progress = True
            if not progress:
                fail("the gates between the filter's terms and the cut do not resolve")
        return values[drop]

    # The cut checked against the RTL: drop = other | hit
    assign = {net: at_rest[net] for net in boundary}
    assign.update({net: value[net] for net in others})
    other_signature = evaluate_between(assign)
    if value[drop] != (other_signature | hit):
        fail("the cut does not equal the other terms or the filter's hit in simulation")
    if not (hit & not_(other_signature)):
        fail("the patterns never show the filter's hit alone at the cut")
    say(f"simulation: {bin(hit).count('1')} of {WIDTH} patterns hit the filter; the cut equals other | hit in all")

    # The other terms as a function of their inputs, mapped onto NAND2, NOR2
    # and INV by the smallest circuit (at most four gates)
    count = len(others)
    rows = 1 << count
    columns = []
    for index in range(count):
        column = 0
        for row in range(rows):
            if (row >> index) & 1:
                column |= 1 << row
        columns.append(column)
    row_assign = {net: columns[i] for i, net in enumerate(others)}
    row_assign.update({net: (((1 << rows) - 1) if at_rest[net] else 0) for net in boundary})
    full = (1 << rows) - 1
    other_table = evaluate_between(row_assign, full)

    def smallest(target):
        kinds = (("nand2", lambda a, b: ~(a & b) & full), ("nor2", lambda a, b: ~(a | b) & full))
        for size in range(0, 5):
            for circuit in build([], list(columns), size, kinds):
                signals = list(columns) + [table for _, _, table in circuit]
                if signals[-1] == target or (size == 0 and target in columns):
                    return circuit
        return None

    def build(circuit, signals, size, kinds):
        if len(circuit) == size:
            yield circuit
            return
        count_now = len(signals)
        options = []
        for i in range(count_now):
            options.append(("inv", (i,), ~signals[i] & full))
        for i, j in itertools.combinations(range(count_now), 2):
            for kind, function in kinds:
                options.append((kind, (i, j), function(signals[i], signals[j])))
        for kind, operands, table in options:
            if table in signals:
                continue
            yield from build(circuit + [(kind, operands, table)], signals + [table], size, kinds)

    circuit = smallest(other_table)
    if circuit is None:
        fail("the other terms need more than four spare gates")
    say(f"other terms: {len(circuit)} gates")

    # The patch as logic: gates with their input nets; names of new nets
    gates = []

    def gate(kind, inputs, role, output=None):
        output = output or f"eco2_{role}"
        gates.append({"kind": kind, "inputs": inputs, "role": role, "output": output})
        return output

    inverted = {}

    def literal(variable, polarity):
        found = literals.get(variable, {})
        if polarity in found:
            return found[polarity]
        if not polarity and variable in flop_qn:
            return flop_qn[variable]
        if (variable, polarity) in inverted:
            return inverted[(variable, polarity)]
        source = found.get(not polarity) if (not polarity) in found else None
        if source is None and polarity and variable in flop_qn:
            source = flop_qn[variable]
        if source is None:
            fail(f"no net of either polarity for {variable}")
        net = gate("inv", {"A": source}, f"{variable}_{'p' if polarity else 'n'}")
        inverted[(variable, polarity)] = net
        literals.setdefault(variable, {})[polarity] = net
        return net

    def has(variable, polarity):
        return polarity in literals.get(variable, {}) or (not polarity and variable in flop_qn)

    def and_or(role, first, second):
        """(a & b) | (c & d), each term a pair of (variable, polarity) or HIGH"""
        wired = {}
        for label, term in (("A", first), ("B", second)):
            direct = sum(0 if item == "HIGH" or has(*item) else 1 for item in term)
            by_nor = 1 + sum(0 if item == "HIGH" or has(item[0], not item[1]) else 1 for item in term)
            if "HIGH" in term or direct <= by_nor:
                wired[label + "1"] = "HIGH" if term[0] == "HIGH" else literal(*term[0])
                wired[label + "2"] = "HIGH" if term[1] == "HIGH" else literal(*term[1])
            else:
                wired[label + "1"] = gate("nor2", {"A": literal(term[0][0], not term[0][1]),
                                                   "B": literal(term[1][0], not term[1][1])}, f"{role}_{label.lower()}")
                wired[label + "2"] = "HIGH"
        return gate("ao22", wired, role)

    def and2(role, first, second):
        if has(first[0], not first[1]) or has(second[0], not second[1]):
            return gate("nor2", {"A": literal(first[0], not first[1]), "B": literal(second[0], not second[1])}, role)
        return gate("ao22", {"A1": literal(*first), "A2": literal(*second), "B1": "LOW", "B2": "LOW"}, role)

    # Spare flops: the ring domain's two beside the ring node and the
    # configuration's held copy, the core's copy beside the configuration
    def near(reference, candidates):
        x, y = reference
        return min(candidates, key=lambda s: (abs(s["x"] - x) + abs(s["y"] - y), s["name"]))

    free = [s for s in spares if kind_of(s["master"]) not in ("tiehi", "tielo")]
    taken = {}

    def take_spare(spare, role):
        taken[spare["name"]] = role
        free.remove(spare)
        return spare

    ring_flops = [s for s in free if kind_of(s["master"]) == "flop" and s["domain"] == "ring_clk"]
    core_flops = [s for s in free if kind_of(s["master"]) == "flop" and s["domain"] == "clk"]
    if len(ring_flops) < 2:
        fail("fewer than two spare flops on ring_clk")
    control = take_spare(near(positions[design.register("u_ring_node.registers[11]")], ring_flops), "control")
    ring_flops.remove(control)
    held = take_spare(near(positions[design.register("u_config_sync.config_hold[11]")], ring_flops), "held")
    if options["core-copy"] == "cut":
        core_reference = positions[design.driver[drop][0]]
    else:
        core_reference = positions[design.register("u_config_sync.cfg[11]")]
    core = take_spare(near(core_reference, core_flops), "core")
    flop_qn = {}
    for role, spare in (("control", control), ("held", held), ("core", core)):
        flop_qn[role] = f"spare_c{spare['cluster']:03d}_qn"
    flop_qn_check = {net for name, (master, pins) in design.cells.items() for pin, net in pins.items()
                     if pin == "QN" and name in (control["name"], held["name"], core["name"])}
    if flop_qn_check != set(flop_qn.values()):
        fail(f"the spare flops' outputs are not on their clusters' nets: {sorted(flop_qn_check)}")
    read_positive = [net for net in nets_by_signature.get(read_data3, []) if usable(net)]
    read_negative = [net for net in nets_by_signature.get(not_(read_data3), []) if usable(net)]
    stray = [net for net in read_negative for name, pin in functional_loads(net) if output_net(name) not in read_positive]
    if len(read_positive) != 1 or stray:
        fail(f"read_data[3] must be one net that every reader takes: {read_positive}, {read_negative}")

    # Ring node register: run & (write ? ring_in[3] : control)
    control_next = and_or("control_next", (("ring_write", True), ("ring_in3", True)),
                          (("ring_keep", True), ("control", True)))
    literals["control_next"] = {True: control_next}
    # Held copy: load ? control_next : held
    held_next = and_or("held_next", (("load", True), ("control_next", True)), (("load", False), ("held", True)))
    # Core's copy: run & (take ? held : core)
    if has("core_take", True):
        core_next = and_or("core_next", (("core_take", True), ("held", True)), (("core_keep", True), ("core", True)))
    else:
        held_running = and2("held_running", ("core_run", True), ("held", True))
        literals["held_running"] = {True: held_running}
        core_next = and_or("core_next", (("take", True), ("held_running", True)), (("core_keep", True), ("core", True)))
    # Read-back: read_data[3] | (address CONTROL & control)
    read_back = and_or("read_data3", (("control_address", True), ("control", True)), (("read_data3", True), "HIGH"))
    # The other terms, then the gated drop: (drop & !core) | other
    signal_nets = list(others)
    for index, (kind, operands, table) in enumerate(circuit):
        inputs = {pin: signal_nets[operand] for pin, operand in zip(("A", "B"), operands)}
        signal_nets.append(gate(kind, inputs, f"other_{index}"))
    other_net = signal_nets[-1] if circuit else others[columns.index(other_table)]
    literals["other"] = {True: other_net}
    literals["drop"] = {True: drop}
    drop_next = and_or("drop", (("drop", True), ("core", False)), (("other", True), "HIGH"))

    # Loads that the patch moves onto its nets
    moved = {}
    for name, pin in functional_loads(drop):
        moved[(name, pin)] = (drop, drop_next)
    rd3 = literals["read_data3"][True]
    for name, pin in functional_loads(rd3):
        if (name, pin) in moved:
            continue
        moved[(name, pin)] = (rd3, read_back)
    if any(net == read_back for (n, p), (old, net) in moved.items() if n == read_back):
        fail("read-back loop")
    flop_d = {control["name"]: control_next, held["name"]: held_next, core["name"]: core_next}

    # Spares chosen by distance, from the outputs back to the inputs
    location = {}
    for role, spare in (("control", control), ("held", held), ("core", core)):
        location[spare["name"]] = (spare["x"], spare["y"])
    net_place = {}

    def point_of_net(net, exclude=None):
        points = []
        if net in design.driver and design.driver[net][0] in positions:
            points.append(positions[design.driver[net][0]])
        for index, g in enumerate(gates):
            if g.get("spare") and g["output"] == net:
                points.append((g["spare"]["x"], g["spare"]["y"]))
        return points

    def load_points(net):
        points = []
        for (name, pin), (old, new) in moved.items():
            if new == net and name in positions:
                points.append(positions[name])
        for name, d in flop_d.items():
            if d == net:
                points.append(location[name])
        for g in gates:
            if g.get("spare") and net in g["inputs"].values():
                points.append((g["spare"]["x"], g["spare"]["y"]))
        return points

    pool = {}
    for spare in free:
        pool.setdefault(kind_of(spare["master"]), []).append(spare)
    # The configuration copies are static in operation, so a gate stands by
    # its other nets, and the copy's wire is the one that travels.
    # With the core copy by the cut, its next state is made beside it, on the
    # side of the take, and held_running, whose inputs are both static, stands
    # by them; the take, core_keep and held_running then travel.
    for g in reversed(gates):
        points = load_points(g["output"])
        static = []
        for net in g["inputs"].values():
            if net in ("HIGH", "LOW"):
                continue
            if net in flop_qn.values():
                static += point_of_net(net)
            else:
                points += point_of_net(net)
        points = points or static
        if options["core-copy"] == "cut" and g["role"] in ("core_next", "core_p"):
            points = load_points(g["output"])
        elif options["core-copy"] == "cut" and g["role"] == "held_running":
            points = [point for net in g["inputs"].values() if net not in ("HIGH", "LOW")
                      for point in point_of_net(net)]
        if not points:
            fail(f"gate {g['role']} has no placed neighbour")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = pool.get(g["kind"], [])
        if not candidates:
            fail(f"no free spare {g['kind']} left")
        choice = candidates
        if options["core-copy"] == "cut" and g["role"] == "core_next":
            sources = [point for net in g["inputs"].values() if net not in ("HIGH", "LOW")
                       and net not in flop_qn.values() for point in point_of_net(net)]
            source = (sum(p[0] for p in sources) / len(sources), sum(p[1] for p in sources) / len(sources))

            def to_source(x, y):
                return abs(x - source[0]) + abs(y - source[1])

            choice = [s for s in candidates if to_source(s["x"], s["y"]) <= to_source(core["x"], core["y"])] \
                or candidates
        spare = near(centre, choice)
        candidates.remove(spare)
        g["spare"] = spare
        taken[spare["name"]] = g["role"]

    # The core's copy travels to the cut: a spare buffer drives it where the
    # wire is long
    drop_gate = next(g for g in gates if g["output"] == drop_next)
    core_point = (core["x"], core["y"])
    far = abs(drop_gate["spare"]["x"] - core_point[0]) + abs(drop_gate["spare"]["y"] - core_point[1])
    core_inverted = flop_qn["core"]
    if far > BUFFER_DISTANCE_UM:
        buffers = pool.get("buf", [])
        buffer_point = core_point
        if options["core-buffer"] == "clear":
            drop_point = (drop_gate["spare"]["x"], drop_gate["spare"]["y"])
            buffer_point = ((core_point[0] + drop_point[0]) / 2, (core_point[1] + drop_point[1]) / 2)
            use = m4_use_by_row(layout_def, min(core_point[0], drop_point[0]), max(core_point[0], drop_point[0]))
            crowded = sorted(band for band, share in use.items() if share > CROWDED_M4)
            if crowded:
                say(f"M4 rows above {CROWDED_M4:.0%} used between the copy and the gated drop: "
                    + ", ".join(f"{band * ROW_BAND_UM:.0f}-{(band + 1) * ROW_BAND_UM:.0f} um ({use[band]:.0%})"
                                for band in crowded))
            buffers = [spare for spare in buffers if int(spare["y"] // ROW_BAND_UM) not in crowded]
            if not buffers:
                fail("no free spare buffer outside the crowded M4 rows")
        buffer = near(buffer_point, buffers)
        if options["core-buffer"] != "copy":
            say(f"core copy's buffer: {buffer['name']} at ({buffer['x']:.1f}, {buffer['y']:.1f}) um")
        pool["buf"].remove(buffer)
        buffered = "eco2_core_n_buffered"
        gates.append({"kind": "buf", "inputs": {"A": core_inverted}, "role": "core_n_buffered",
                      "output": buffered, "spare": buffer})
        taken[buffer["name"]] = "core_n_buffered"
        for pin, net in drop_gate["inputs"].items():
            if net == core_inverted:
                drop_gate["inputs"][pin] = buffered
    say(f"core copy to the cut: {far:.1f} um")

    total = len(taken)
    say(f"spares taken: {total} (cap {SPARE_CAP})")
    if total > SPARE_CAP:
        fail(f"{total} spares taken, over the cap of {SPARE_CAP}")

    # Check of the patched logic against the RTL functions by simulation
    flop_q = {"control": rand(), "held": rand(), "core": rand()}
    sim = dict(value)
    for role in flop_q:
        sim[flop_qn[role]] = not_(flop_q[role])
    sim["HIGH"], sim["LOW"] = MASK, 0
    formula = {"inv": lambda v: not_(v["A"]), "buf": lambda v: v["A"], "nand2": lambda v: not_(v["A"] & v["B"]),
               "nor2": lambda v: not_(v["A"] | v["B"]), "ao22": lambda v: (v["A1"] & v["A2"]) | (v["B1"] & v["B2"])}
    remaining = list(gates)
    while remaining:
        progress = False
        for g in list(remaining):
            if all(net in sim for net in g["inputs"].values()):
                sim[g["output"]] = formula[g["kind"]]({pin: sim[net] for pin, net in g["inputs"].items()})
                remaining.remove(g)
                progress = True
        if not progress:
            fail("the patch has a loop")
    control_q, held_q, core_q = flop_q["control"], flop_q["held"], flop_q["core"]
    expect = {
        control_next: ring_run & ((write_control & ring_in3) | (not_(write_control) & control_q)),
        held_next: (load & sim[control_next]) | (not_(load) & held_q),
        core_next: core_run & ((take & held_q) | (not_(take) & core_q)),
        read_back: read_data3 | (address_zero & control_q),
        drop_next: other_signature | (hit & not_(core_q)),
    }
    for net, signature in expect.items():
        if sim[net] != signature:
            fail(f"patched net {net} differs from the RTL function in simulation")
    say("simulation: every patched net equals its RTL function")

    # Edits for the layout session
    tie = {}
    for spare in spares:
        tie.setdefault(spare["cluster"], {})
    lines = ["# Generated by flow/eco2_patch.py: late change 2 as connections of spare cells",
             "set block [ord::get_db_block]",
             "proc eco2_net {block name} {",
             "  set net [$block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
             "  return $net",
             "}",
             "proc eco2_connect {block instance pin net} {",
             "  set inst [$block findInst $instance]",
             "  if {$inst eq \"NULL\"} { error \"eco2: no instance $instance\" }",
             "  set kept [$inst isDoNotTouch]",
             "  $inst setDoNotTouch 0",
             "  set iterm [$inst findITerm $pin]",
             "  set old [$iterm getNet]",
             "  set new [eco2_net $block $net]",
             "  set flags {}",
             "  foreach wired [list $old $new] {",
             "    if {$wired ne \"NULL\"} {",
             "      lappend flags $wired [$wired isDoNotTouch]",
             "      $wired setDoNotTouch 0",
             "    }",
             "  }",
             "  if {$old ne \"NULL\"} { $iterm disconnect }",
             "  $iterm connect $new",
             "  foreach {wired flag} $flags { $wired setDoNotTouch $flag }",
             "  $inst setDoNotTouch $kept",
             "}"]
    rows = []
    changed = set()
    losing = set()
    for g in gates:
        spare = g["spare"]
        cluster = spare["cluster"]
        pins = dict(g["inputs"])
        for pin, net in pins.items():
            if net == "HIGH":
                net = f"spare_c{cluster:03d}_high"
            elif net == "LOW":
                net = f"spare_c{cluster:03d}_low"
            lines.append(f"eco2_connect $block {spare['name']} {pin} {{{net}}}")
            changed.add(net)
            old = design.cells[spare["name"]][1].get(pin)
            if old:
                changed.add(old)
                if old != net:
                    losing.add(old)
            pins[pin] = net
        lines.append(f"eco2_connect $block {spare['name']} Y {{{g['output']}}}")
        changed.add(g["output"])
        rows.append((spare["name"], spare["master"], cluster, g["role"],
                     " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + f" Y={g['output']}"))
    for role, spare in (("control", control), ("held", held), ("core", core)):
        d = flop_d[spare["name"]]
        lines.append(f"eco2_connect $block {spare['name']} D {{{d}}}")
        changed.update({d, f"spare_c{spare['cluster']:03d}_low", flop_qn[role]})
        losing.add(f"spare_c{spare['cluster']:03d}_low")
        rows.append((spare["name"], spare["master"], spare["cluster"], role, f"D={d} QN={flop_qn[role]}"))
    for (name, pin), (old, new) in sorted(moved.items()):
        lines.append(f"eco2_connect $block {{{name}}} {pin} {{{new}}}")
        changed.update({old, new})
        losing.add(old)
    with open(os.path.join(out_dir, "patch.tcl"), "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "patch.tsv"), "w") as file:
        file.write("# Generated by flow/eco2_patch.py: the spare cells that late change 2 takes\n")
        file.write("# name\tcell\tcluster\trole\tconnections\n")
        for row in sorted(rows):
            file.write("\t".join(str(item) for item in row) + "\n")
        for (name, pin), (old, new) in sorted(moved.items()):
            file.write(f"# moved: {name}/{pin} from {old} to {new}\n")
    with open(os.path.join(out_dir, "changed_nets.txt"), "w") as file:
        file.write("\n".join(sorted(changed)) + "\n")
    # Nets that lose a pin lose their wires too; those that only gain pins keep
    # theirs and get a branch
    new_nets = {g["output"] for g in gates}
    with open(os.path.join(out_dir, "unwired_nets.txt"), "w") as file:
        file.write("\n".join(sorted(losing | new_nets)) + "\n")
    with open(os.path.join(out_dir, "crossing.toml"), "w") as file:
        file.write("# Generated by flow/eco2_patch.py: the spare flops that carry CONTROL.filter_disable\n"
                   "[[crossing]]\n"
                   "scheme = \"qualified\"\n"
                   f"from = [\"{held['name']}\"]\n"
                   f"to = [\"{core['name']}\"]\n"
                   "reason = \"held copy of CONTROL.filter_disable in the ring domain (a spare flop); the core's copy "
                   "(a spare flop) loads it only on the synchronized request, as cfg loads config_hold\"\n")
    say(f"edits: {len(gates)} gates, 3 flops, {len(moved)} moved loads, {len(changed)} changed nets")
    with open(os.path.join(out_dir, "cut.txt"), "w") as file:
        file.write("# Generated by flow/eco2_patch.py\n" + "\n".join(report) + "\n")


if __name__ == "__main__":
    main()
