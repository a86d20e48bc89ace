import argparse
import os
import re
import sys
import textwrap

OUTLINES = ("base", "strip")
MARKS = (".. begin generated spare table", ".. end generated spare table")
REGIONS = ("west band", "south band", "L1 channels", "middle band", "L2 channels", "north band", "east region")
LEF_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
MACRO_LEFS = ("fakeram_256x64.lef", "fakeram_256x128.lef")
# The rows stop 1.08 um short of a macro's side, so a narrower gap between
# two macros holds no cell and the pair counts as abutting
ABUTTING = 2.16
SWAPPED = {"E", "W", "FE", "FW"}


class SpareError(Exception):
    pass


# Reading

def read_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpareError(f"{path}: {error.strerror}")
    clusters = {}
    names = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}, line {number}"
        if len(fields) != 6:
            raise SpareError(f"{where}: {len(fields)} fields, not 6: '{line}'")
        name, cell, cluster, domain, x, y = fields
        match = re.fullmatch(r"spare_c(\d+)_(\w+)", name)
        if not match or not cluster.isdigit() or int(match[1]) != int(cluster):
            raise SpareError(f"{where}: name '{name}' and cluster '{cluster}' do not agree")
        if name in names:
            raise SpareError(f"{where}: {name} is listed twice")
        names.add(name)
        role = match[2]
        if (role == "flop") != (domain in ("clk", "ring_clk")) or (role != "flop" and domain != "-"):
            raise SpareError(f"{where}: {role} with clock domain '{domain}'")
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise SpareError(f"{where}: position '{fields[4]}', '{fields[5]}' is not a number")
        entry = clusters.setdefault(int(cluster), {"cells": [], "domain": None})
        entry["cells"].append((x, y))
        if role == "flop":
            entry["domain"] = domain
    if not clusters:
        raise SpareError(f"{path}: no spare cells")
    centres = {}
    for cluster, entry in sorted(clusters.items()):
        if entry["domain"] is None:
            raise SpareError(f"{path}: cluster {cluster} has no flop")
        cells = entry["cells"]
        centres[cluster] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells),
                            entry["domain"])
    return centres


def read_sizes(lef_dir):
    sizes = {}
    for name in MACRO_LEFS:
        path = os.path.join(lef_dir, name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SpareError(f"{path}: {error.strerror}")
        found = re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
        if not found:
            raise SpareError(f"{path}: no macro size")
        for macro, width, height in found:
            sizes[macro] = (float(width), float(height))
    return sizes


def read_macros(path, sizes):
    try:
        with open(path) as handle:
            lines = iter(handle.read().splitlines())
    except OSError as error:
        raise SpareError(f"{path}: {error.strerror}")
    units = None
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found[1])
        if line.startswith("COMPONENTS "):
            break
    else:
        raise SpareError(f"{path}: no COMPONENTS section")
    if units is None:
        raise SpareError(f"{path}: no units")
    entry = ""
    macros = []
    for line in lines:
        if line.startswith("END COMPONENTS"):
            break
        entry += " " + line.strip()
        if not entry.endswith(";"):
            continue
        words = entry.split()
        entry = ""
        if len(words) < 3 or "fakeram" not in words[2]:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not place:
            raise SpareError(f"{path}: macro {words[1]} is not placed")
        if words[2] not in sizes:
            raise SpareError(f"{path}: no size for {words[2]} in {', '.join(MACRO_LEFS)}")
        width, height = sizes[words[2]]
        if place[3] in SWAPPED:
            width, height = height, width
        x, y = int(place[1]) / units, int(place[2]) / units
        macros.append({"name": words[1], "box": (x, y, x + width, y + height)})
    else:
        raise SpareError(f"{path}: COMPONENTS section does not end")
    if not macros:
        raise SpareError(f"{path}: no fakeram macros")
    return macros


# Geometry

def macro_rows(macros, path):
    rows = []
    for macro in sorted(macros, key=lambda m: m["box"][1]):
        row = next((r for r in rows if macro["box"][1] < r["top"] and macro["box"][3] > r["bottom"]), None)
        if row is None:
            row = {"bottom": macro["box"][1], "top": macro["box"][3], "macros": []}
            rows.append(row)
        row["macros"].append(macro)
        row["bottom"] = min(row["bottom"], macro["box"][1])
        row["top"] = max(row["top"], macro["box"][3])
    named = {}
    for row in rows:
        kinds = set()
        for macro in row["macros"]:
            way = re.match(r"u_(l[12])_way", macro["name"])
            if way:
                kinds.add(way[1].upper())
        if len(kinds) != 1:
            raise SpareError(f"{path}: a macro row at y = {row['bottom']:.3f} holds the ways of {sorted(kinds) or 'no cache'}")
        named[kinds.pop()] = row
    if set(named) != {"L1", "L2"} or len(rows) != 2:
        raise SpareError(f"{path}: expected an L1 and an L2 macro row, found {len(rows)} rows")
    if named["L1"]["top"] > named["L2"]["bottom"]:
        raise SpareError(f"{path}: the L1 row does not lie south of the L2 row")
    for row in named.values():
        boxes = sorted(m["box"] for m in row["macros"])
        row["west"], row["east"] = boxes[0][0], max(b[2] for b in boxes)
        gaps = [(a[2], b[0]) for a, b in zip(boxes, boxes[1:])]
        row["channels"] = [gap for gap in gaps if gap[1] - gap[0] >= ABUTTING]
        row["abutting"] = [gap for gap in gaps if gap[1] - gap[0] < ABUTTING]
    return named


def region_of(x, y, rows):
    west = min(row["west"] for row in rows.values())
    east = max(row["east"] for row in rows.values())
    if x < west:
        return "west band"
    if x > east:
        return "east region"
    for name in ("L1", "L2"):
        row = rows[name]
        if row["bottom"] <= y <= row["top"]:
            if any(left < x < right for left, right in row["channels"]):
                return f"{name} channels"
            return None
    if y < rows["L1"]["bottom"]:
        return "south band"
    if y < rows["L2"]["bottom"]:
        return "middle band"
    return "north band"


# Tables

def number(value):
    return f"{value:.3f}"


def span(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return number(low) if abs(high - low) < 5e-4 else f"{number(low)} to {number(high)}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def source_note(layouts, commit):
    lists = " and ".join(f"``{layouts[o]['list']}``" for o in OUTLINES)
    beside = all(os.path.dirname(layouts[o]["def"]) == os.path.dirname(layouts[o]["list"]) for o in OUTLINES)
    defs = "the final DEFs beside them" if beside else "the final DEFs " + " and ".join(
        f"``{layouts[o]['def']}``" for o in OUTLINES)
    of = f", built from commit {commit}" if commit else ""
    return (f"These tables are generated by ``doc/spare_table.py`` from the 1.3 layouts{of}, with the lists "
            f"of spares {lists} and {defs}. Edit the script, not the tables.")


def spare_block(layouts, commit):
    cluster_rows = []
    for outline in OUTLINES:
        centres, rows, path = layouts[outline]["centres"], layouts[outline]["rows"], layouts[outline]["list"]
        placed = {region: [] for region in REGIONS}
        for cluster, (x, y, domain) in centres.items():
            region = region_of(x, y, rows)
            if region is None:
                raise SpareError(f"{path}: cluster {cluster} at ({x:.3f}, {y:.3f}) falls in no region")
            placed[region].append((x, y, domain))
        for region in REGIONS + ("all",):
            found = list(centres.values()) if region == "all" else placed[region]
            cluster_rows.append((region, outline, str(len(found)),
                                 str(sum(1 for *_, domain in found if domain == "ring_clk")),
                                 span([x for x, _, _ in found]), span([y for _, y, _ in found])))
    header = ("region", "outline", "clusters", "``ring_clk`` flop", "centres x (um)", "centres y (um)")
    out = [source_note(layouts, commit), ""]
    out += simple_table(header, cluster_rows)

    base, strip = layouts["base"]["rows"], layouts["strip"]["rows"]
    for name in ("L1", "L2"):
        if [base[name][k] for k in ("west", "east", "channels")] != [strip[name][k] for k in ("west", "east", "channels")]:
            raise SpareError(f"the {name} macros of the two outlines stand at different x")
    west = min(row["west"] for row in base.values())
    east = max(row["east"] for row in base.values())
    between = f"{number(west)} to {number(east)}"

    def ys(rows, region):
        return {"west band": "full height", "east region": "full height",
                "south band": f"under {number(rows['L1']['bottom'])}",
                "L1 channels": f"{number(rows['L1']['bottom'])} to {number(rows['L1']['top'])}",
                "middle band": f"{number(rows['L1']['top'])} to {number(rows['L2']['bottom'])}",
                "L2 channels": f"{number(rows['L2']['bottom'])} to {number(rows['L2']['top'])}",
                "north band": f"over {number(rows['L2']['top'])}"}[region]

    channels = base["L1"]["channels"]
    bound_rows = []
    for region in REGIONS:
        if region in ("L1 channels", "L2 channels"):
            xs = [f"{number(a)} to {number(b)}" for a, b in base[region[:2]]["channels"]]
        else:
            xs = [{"west band": f"under {number(west)}", "east region": f"over {number(east)}"}.get(region, between)]
        bound_rows.append((region, xs[0], ys(base, region), ys(strip, region)))
        bound_rows += [("", more, "", "") for more in xs[1:]]
    out += ["", *simple_table(("region", "x (um)", "y, base (um)", "y, strip (um)"), bound_rows), ""]

    widths = sorted({round(b - a, 3) for row in base.values() for a, b in row["channels"]})
    gaps = sorted({round(b - a, 3) for row in base.values() for a, b in row["abutting"]})
    out.append(f"Each macro row has {len(channels)} channels, {' or '.join(map(number, widths))} um wide, between "
               f"the facing macros of its pairs, and the neighbouring pairs abut "
               f"({' or '.join(map(number, gaps))} um apart). A cluster's centre is the mean of its cells' centres.")
    return out


def wrapped(lines):
    out = []
    for line in lines:
        table = line.startswith("=") or "  " in line
        out += [line] if table or not line else textwrap.wrap(line, 79, break_on_hyphens=False)
    return out


def replace(text, lines):
    begin, end = MARKS
    pattern = re.compile(rf"^{re.escape(begin)}[^\n]*\n.*?^{re.escape(end)}[^\n]*$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise SpareError(f"the document needs exactly one pair of '{begin}' and '{end}' lines")
    body = "\n".join([begin, ""] + wrapped(lines) + ["", end])
    return pattern.sub(lambda _: body, text)


def main():
    parser = argparse.ArgumentParser(description="spare cluster tables of the integration notes")
    parser.add_argument("base_list", help="list of spares of the base layout (spares.tsv)")
    parser.add_argument("strip_list", help="list of spares of the strip layout")
    parser.add_argument("--defs", nargs=2, metavar=("BASE_DEF", "STRIP_DEF"),
                        help="final DEFs, by default final.def beside each list")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="folder of the macros' LEF")
    parser.add_argument("--commit", help="commit the layouts were built from")
    parser.add_argument("--doc", help="document whose generated block is rewritten")
    parser.add_argument("--check", action="store_true", help="only compare the document with the layouts")
    args = parser.parse_args()
    lists = (args.base_list, args.strip_list)
    defs = args.defs or [os.path.join(os.path.dirname(path), "final.def") for path in lists]
    try:
        sizes = read_sizes(args.lef_dir)
        layouts = {}
        for outline, list_path, def_path in zip(OUTLINES, lists, defs):
            layouts[outline] = {"list": list_path, "def": def_path, "centres": read_list(list_path),
                                "rows": macro_rows(read_macros(def_path, sizes), def_path)}
        lines = spare_block(layouts, args.commit)
        if not args.doc:
            print("\n".join(wrapped(lines)))
            return 0
        with open(args.doc) as handle:
            text = handle.read()
        new = replace(text, lines)
    except OSError as error:
        print(f"spare_table: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except SpareError as error:
        print(f"spare_table: {error}", file=sys.stderr)
        return 1
    if args.check:
        if new != text:
            print(f"spare_table: the tables in {args.doc} differ from the layouts", file=sys.stderr)
            return 1
        return 0
    if new != text:
        with open(args.doc, "w") as handle:
            handle.write(new)
    return 0


if __name__ == "__main__":
    sys.exit(main())
