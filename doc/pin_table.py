import argparse
import re
import sys
import textwrap

OUTLINES = ("base", "strip")
MARKS = {
    "pins": (".. begin generated pin table", ".. end generated pin table"),
    "straps": (".. begin generated strap table", ".. end generated strap table"),
}
EDGE_ORDER = ("north", "east", "south", "west")
SUPPLIES = ("VSS", "VDD")


class DefError(Exception):
    pass


# Reading

ORIENTS = {
    "N": lambda dx, dy: (dx, dy), "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx), "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy), "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (-dy, -dx), "FE": lambda dx, dy: (dy, dx),
}


def section(lines, name, path):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise DefError(f"{path}: no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END " + name)), None)
    if end is None:
        raise DefError(f"{path}: {name} section does not end")
    return " ".join(lines[start + 1:end])


def read_pins(text, units, path):
    pins = {}
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not shapes:
            raise DefError(f"{path}: pin {name} has no layer")
        if not place:
            raise DefError(f"{path}: pin {name} is not placed, so it has no edge")
        x, y, code = int(place[1]), int(place[2]), place[3]
        if code not in ORIENTS:
            raise DefError(f"{path}: pin {name} has orientation {code}")
        boxes = []
        for layer, *corners in shapes:
            a = ORIENTS[code](int(corners[0]), int(corners[1]))
            b = ORIENTS[code](int(corners[2]), int(corners[3]))
            boxes.append((layer, tuple(v / units for v in (
                x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))))
        pins[name] = {"use": use[1] if use else "SIGNAL", "boxes": boxes}
    return pins


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    head = "\n".join(lines[:200])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        raise DefError(f"{path}: no units or die area")
    units = int(units[1])
    die = tuple(int(v) / units for v in die.groups())
    pins = read_pins(section(lines, "PINS", path), units, path)
    special = section(lines, "SPECIALNETS", path)
    macros = sum(1 for line in lines if re.match(r"\s*- \S+ fakeram_\w+ ", line))
    return {"path": path, "units": units, "die": die, "pins": pins, "special": special, "macros": macros}


def edge_of(name, box, die, path):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    edges = [edge for edge, touches in (
        ("west", x0 == left), ("east", x1 == right), ("south", y0 == bottom), ("north", y1 == top)) if touches]
    if len(edges) != 1:
        raise DefError(f"{path}: pin {name} lies on {'no edge' if not edges else ' and '.join(edges)}")
    return edges[0]


def signal_pins(layout):
    left, bottom, right, top = layout["die"]
    found = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise DefError(f"{layout['path']}: pin {name} has {len(pin['boxes'])} shapes, not one")
        layer, box = pin["boxes"][0]
        edge = edge_of(name, box, layout["die"], layout["path"])
        across = (box[0] + box[2]) / 2 - left
        depth = top - (box[1] + box[3]) / 2
        if edge in ("east", "west"):
            size = (box[3] - box[1], box[2] - box[0])
        else:
            size = (box[2] - box[0], box[3] - box[1])
        found.append({"name": name, "edge": edge, "layer": layer, "x": across, "depth": depth, "size": size})
    if not found:
        raise DefError(f"{layout['path']}: no signal pins")
    return found


def supply_straps(layout):
    straps = []
    for net in SUPPLIES:
        pin = layout["pins"].get(net)
        if pin is None:
            raise DefError(f"{layout['path']}: no {net} pin")
        for layer, (x0, y0, x1, y1) in pin["boxes"]:
            if layer != "M9":
                raise DefError(f"{layout['path']}: {net} has a pin shape on {layer}")
            straps.append({"net": net, "x": round((x0 + x1) / 2, 3), "width": round(x1 - x0, 3),
                           "bottom": y0, "top": y1})
    wired = set()
    for net, body in special_nets(layout["special"]):
        for layer, x0, y0, x1, y1 in re.findall(
                r"(M\d+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
            if layer == "M9" and x1 in (x0, "*"):
                wired.add((net, round(int(x0) / layout["units"], 3)))
    pinned = {(strap["net"], strap["x"]) for strap in straps}
    if pinned != wired:
        raise DefError(f"{layout['path']}: M9 supply pins and special wires differ at {sorted(pinned ^ wired)}")
    return straps


def special_nets(special):
    starts = list(re.finditer(r"(?:^| )- (\S+) \(", special))
    for here, after in zip(starts, starts[1:] + [None]):
        yield here[1], special[here.end():after.start() if after else len(special)]


def m8_straps(layout):
    straps = {}
    for net, body in special_nets(layout["special"]):
        for width, x0, y0, x1, y1 in re.findall(
                r"M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
            if int(width) and y1 in (y0, "*"):
                straps.setdefault(net, []).append((int(width) / layout["units"], int(y0) / layout["units"],
                                                   int(x0), int(x1)))
    return straps


# Tables

def number(value):
    return f"{value:.3f}"


def span(first, last):
    return number(first) if abs(first - last) < 5e-4 else f"{number(first)} to {number(last)}"


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def rows_of(pins, die_width):
    rows = []
    for edge in EDGE_ORDER:
        along = sorted((p for p in pins if p["edge"] == edge),
                       key=lambda p: p["depth"] if edge in ("east", "west") else p["x"])
        for pin in along:
            base, bit = bus(pin["name"])
            last = rows[-1] if rows else None
            if (last and last["edge"] == edge and last["bus"] == base and bit is not None
                    and last["bits"][-1] is not None and abs(bit - last["bits"][-1]) == 1
                    and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])
                    and last["layer"] == pin["layer"]):
                last["bits"].append(bit)
                last["pins"].append(pin)
                continue
            rows.append({"edge": edge, "bus": base, "bits": [bit], "layer": pin["layer"], "pins": [pin]})
    table = []
    for row in rows:
        first, last = row["pins"][0], row["pins"][-1]
        name = row["bus"] if row["bits"][0] is None else (
            f"{row['bus']}[{row['bits'][0]}]" if len(row["bits"]) == 1
            else f"{row['bus']}[{row['bits'][0]}:{row['bits'][-1]}]")
        across = {"west": "0", "east": number(die_width)}.get(row["edge"]) or span(first["x"], last["x"])
        depth = {"north": "0", "south": "die height"}.get(row["edge"]) or span(first["depth"], last["depth"])
        table.append((row["edge"], f"``{name}``", str(len(row["pins"])), row["layer"], across, depth))
    return table


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def steps(pins):
    found = {}
    for edge in EDGE_ORDER:
        key = (lambda p: p["depth"]) if edge in ("east", "west") else (lambda p: p["x"])
        along = sorted((p for p in pins if p["edge"] == edge), key=key)
        for a, b in zip(along, along[1:]):
            found.setdefault(a["layer"], set()).add(round(key(b) - key(a), 3))
    return found


def source_note(layouts, commit, what):
    paths = " and ".join(f"``{layout['path']}``" for layout in layouts)
    of = f", built from commit {commit}" if commit else ""
    return (f"{what} generated by ``doc/pin_table.py`` from the final layouts "
            f"({paths}{of}). Edit the script, not the table.")


def pin_block(layouts, commit):
    tables = {}
    sizes = {}
    pins_by_outline = {}
    for outline, layout in zip(OUTLINES, layouts):
        pins = signal_pins(layout)
        pins_by_outline[outline] = pins
        tables[outline] = rows_of(pins, layout["die"][2] - layout["die"][0])
        for pin in pins:
            sizes.setdefault(pin["layer"], set()).add(tuple(round(v, 3) for v in pin["size"]))
    header = ("edge", "ports", "pins", "layer", "from west edge (um)", "below north edge (um)")
    out = [source_note(layouts, commit, "This table is"), ""]
    if tables["base"] == tables["strip"]:
        out += simple_table(header, tables["base"])
    else:
        print("pin_table: the outlines' pins differ, so each gets its own table", file=sys.stderr)
        for outline in OUTLINES:
            out += [f"{outline.capitalize()} outline:", ""] + simple_table(header, tables[outline]) + [""]
        out.pop()
    out.append("")
    counts = {outline: [sum(1 for p in pins_by_outline[outline] if p["edge"] == edge) for edge in EDGE_ORDER]
              for outline in OUTLINES}
    owners = {"Each outline": counts["base"]} if counts["base"] == counts["strip"] else {
        f"The {outline} outline": counts[outline] for outline in OUTLINES}
    for owner, count in owners.items():
        out.append(f"{owner} has {count[0]} signal pins on the north edge, {count[1]} on the east edge, "
                   f"{count[2]} on the south edge and {count[3]} on the west edge, {sum(count)} in all.")
    words = []
    for layer in sorted(sizes):
        shape = " or ".join(f"{a:.3f} um along the edge and {b:.3f} um deep" for a, b in sorted(sizes[layer]))
        pitch = " or ".join(f"{s:.3f}" for s in sorted(steps(pins_by_outline["base"]).get(layer, ())))
        words.append(f"A pin on {layer} is {shape}, and pins on {layer} stand {pitch} um apart.")
    out += words
    return out


def strap_block(layouts, commit):
    per_outline = {outline: supply_straps(layout) for outline, layout in zip(OUTLINES, layouts)}
    for straps in per_outline.values():
        widths = {strap["width"] for strap in straps}
        if len(widths) != 1:
            raise DefError(f"M9 straps of {len(widths)} widths: {sorted(widths)}")
    xs = {outline: {(s["net"], s["x"]) for s in straps} for outline, straps in per_outline.items()}
    if xs["base"] != xs["strip"]:
        raise DefError("the outlines' M9 straps stand at different positions")
    vss = sorted(s["x"] for s in per_outline["base"] if s["net"] == "VSS")
    vdd = sorted(s["x"] for s in per_outline["base"] if s["net"] == "VDD")
    if len(vss) != len(vdd):
        raise DefError(f"{len(vss)} VSS and {len(vdd)} VDD straps")

    def common(outline, x_vss, x_vdd):
        pair = [s for s in per_outline[outline] if (s["net"], s["x"]) in (("VSS", x_vss), ("VDD", x_vdd))]
        return span(max(s["bottom"] for s in pair), min(s["top"] for s in pair))

    rows = [(str(i), number(a), number(b), common("base", a, b), common("strip", a, b))
            for i, (a, b) in enumerate(zip(vss, vdd))]
    header = ("pair", "VSS x (um)", "VDD x (um)", "y span, base (um)", "y span, strip (um)")
    width = next(iter({s["width"] for s in per_outline["base"]}))
    out = [source_note(layouts, commit, "This table is"), ""]
    out += simple_table(header, rows)
    out.append("")
    out.append(f"Every M9 strap is {width:.3f} um wide. The y span is the part of the die that both "
               f"straps of a pair cover, in the outline's own frame.")
    m8_lines = {}
    for outline, layout in zip(OUTLINES, layouts):
        m8 = m8_straps(layout)
        if not m8:
            m8_lines[outline] = "has no M8 straps."
            continue
        counts = " and ".join(f"{len(m8[net])} {net}" for net in SUPPLIES if net in m8)
        widths = sorted({w for net in m8 for w, *_ in m8[net]})
        groups = {}
        for net in m8:
            for column in sorted({(x0, x1) for _, _, x0, x1 in m8[net]}):
                ys = sorted(y for _, y, x0, x1 in m8[net] if (x0, x1) == column)
                step = min((b - a for a, b in zip(ys, ys[1:])), default=0)
                runs = 1 + sum(1 for a, b in zip(ys, ys[1:]) if b - a > step + 1e-6)
                groups.setdefault(net, []).append((runs, round(step, 3), round((column[1] - column[0]) / layout["units"], 3)))
        runs = {net: sum(g[0] for g in groups[net]) for net in groups}
        steps_ = sorted({g[1] for net in groups for g in groups[net]})
        spans = sorted({g[2] for net in groups for g in groups[net]})
        where = f"in {max(runs.values())} groups"
        if len(set(runs.values())) == 1 and max(runs.values()) == layout["macros"]:
            where = f"over each of the {layout['macros']} macros"
        m8_lines[outline] = (f"has {counts} straps on M8, "
                   f"{' or '.join(f'{w:.3f}' for w in widths)} um wide and "
                   f"{' or '.join(f'{w:.3f}' for w in spans)} um long, {where}, each net repeating every "
                   f"{' or '.join(f'{p:.3f}' for p in steps_)} um.")
    if m8_lines["base"] == m8_lines["strip"]:
        out.append("Each outline " + m8_lines["base"])
    else:
        out += [f"The {outline} outline {m8_lines[outline]}" for outline in OUTLINES]
    return out


def wrapped(lines):
    out = []
    for line in lines:
        table = line.startswith("=") or "  " in line
        out += [line] if table or not line else textwrap.wrap(line, 79, break_on_hyphens=False)
    return out


def replace(text, block, lines):
    begin, end = MARKS[block]
    pattern = re.compile(rf"^{re.escape(begin)}[^\n]*\n.*?^{re.escape(end)}[^\n]*$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise DefError(f"the document needs exactly one pair of '{begin}' and '{end}' lines")
    body = "\n".join([begin, ""] + wrapped(lines) + ["", end])
    return pattern.sub(lambda _: body, text)


def main():
    parser = argparse.ArgumentParser(description="pin and strap tables of the integration notes")
    parser.add_argument("base_def")
    parser.add_argument("strip_def")
    parser.add_argument("--commit", help="commit the layouts were built from")
    parser.add_argument("--doc", help="document whose generated blocks are rewritten")
    parser.add_argument("--check", action="store_true", help="only compare the document with the layouts")
    args = parser.parse_args()
    try:
        layouts = [read_def(args.base_def), read_def(args.strip_def)]
        blocks = {"pins": pin_block(layouts, args.commit), "straps": strap_block(layouts, args.commit)}
        if not args.doc:
            for lines in blocks.values():
                print("\n".join(wrapped(lines)) + "\n")
            return 0
        with open(args.doc) as handle:
            text = handle.read()
        new = text
        for block, lines in blocks.items():
            new = replace(new, block, lines)
    except OSError as error:
        print(f"pin_table: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except DefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    if args.check:
        if new != text:
            print(f"pin_table: the tables in {args.doc} differ from the layouts", file=sys.stderr)
            return 1
        return 0
    if new != text:
        with open(args.doc, "w") as handle:
            handle.write(new)
    return 0


if __name__ == "__main__":
    sys.exit(main())
