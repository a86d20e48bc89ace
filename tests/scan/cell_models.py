#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, from
the functions, flip-flop groups and pins of the kit's Liberty files.

    cell_models.py NETLIST.v OUT.v LIBERTY...

Clock gates and SRAM macros are left out, since the testbench brings its own
models of them. Cells with no output pin (fill, decap, taps) become empty
modules.
"""

import gzip
import re
import sys

SKIPPED = re.compile(r"^(ICG|fakeram_)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read().replace("\\\n", " ")
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


# Groups and attributes. Some of the kit's files end an attribute at the line
# without a semicolon.
TOKEN = re.compile(r'\s*(?:(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
                   r'|(?P<complex>[A-Za-z_]\w*)\s*\([^;]*\)\s*;)', re.S)


def parse(text):
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                sys.exit(f"cell_models: unread Liberty text near {rest[:60]!r}")
            break
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                sys.exit("cell_models: a Liberty group closes that was never opened")
            stack.pop()
        elif match.group("attr"):
            stack[-1]["attrs"][match.group("attr")] = match.group("value").strip('"')
    return root


def expression(text, cell):
    text = text.strip()
    if "'" in text or re.search(r"[\w)]\s+[\w(!]", text):
        sys.exit(f"cell_models: {cell}: unsupported Liberty expression {text!r}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def model(cell):
    name = cell["args"]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["args"] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    flops = [group for group in cell["groups"] if group["kind"] == "ff"]
    if [group for group in cell["groups"] if group["kind"] in ("latch", "statetable")]:
        sys.exit(f"cell_models: {name} is a latch or state table, which has no model here")

    ports = [pin["args"] for pin in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin['args']};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    for flop in flops:
        state, complement = [word.strip() for word in flop["args"].split(",")]
        clocked = flop["attrs"]["clocked_on"].strip()
        edge = "negedge" if clocked.startswith("!") else "posedge"
        clock = clocked.lstrip("!").strip("() ")
        following = expression(flop["attrs"]["next_state"], name)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        clear = flop["attrs"].get("clear")
        preset = flop["attrs"].get("preset")
        events = [f"{edge} {clock}"]
        body = []
        if clear:
            lines.append(f"  wire clear_{state} = {expression(clear, name)};")
            events.append(f"posedge clear_{state}")
            body.append(f"if (clear_{state}) {state} <= 1'b0;")
        if preset:
            lines.append(f"  wire preset_{state} = {expression(preset, name)};")
            events.append(f"posedge preset_{state}")
            body.append(f"{'else ' if body else ''}if (preset_{state}) {state} <= 1'b1;")
        body.append(f"{'else ' if body else ''}{state} <= {following};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.extend(f"    {line}" for line in body)

    for pin in outputs:
        function = pin["attrs"].get("function")
        if function is None:
            sys.exit(f"cell_models: {name}/{pin['args']} has no function")
        lines.append(f"  assign {pin['args']} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    netlist, out, *libraries = sys.argv[1:]
    with open(netlist) as file:
        used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", file.read(), re.M))

    cells = {}
    for path in libraries:
        for library in parse(read_text(path))["groups"]:
            for group in library["groups"]:
                if group["kind"] == "cell":
                    cells[group["args"]] = group

    models = []
    for name in sorted(used):
        if SKIPPED.match(name):
            continue
        if name in cells:
            models.append(model(cells[name]))
        elif PHYSICAL.match(name):
            models.append(f"module {name} ();\nendmodule")
        else:
            sys.exit(f"cell_models: {name} is in no Liberty file given")

    with open(out, "w") as file:
        file.write("// Generated by tests/scan/cell_models.py from the kit's Liberty files\n")
        file.write("`timescale 1ns / 1ps\n\n")
        file.write("\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} cell models written to {out}")


if __name__ == "__main__":
    main()
