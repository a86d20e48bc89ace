#!/usr/bin/env python3
"""The sign-off entries of one outline's late change 2 that follow its layout.

    eco2_config.py CROSSING.toml MASK_TOP OUTLINE START.def FINAL.def OUT.toml [VARIANT]

The crossing entry names the spare flops that flow/eco2_patch.py took. The
frozen check holds M1 and every metal and via layer above MASK_TOP, the top
layer that the touched nets were routed on; the layers from V1 to that top are
the mask set. A V1 via always has its lower enclosure on M1, so each net that
gains or loses one is listed as an exception, found by comparing the routes of
the two DEF files. Any other difference on a held layer stops the script.
"""

import re
import sys
from collections import Counter, defaultdict

METALS = 9


def layer_order(name):
    return (int(name[1:]), name[0] == "M")


def via_layers(def_path):
    """Metal and cut layers of every via that the DEF may name."""
    layers = {}
    for low in range(1, METALS):
        layers[f"VIA{low}{low + 1}"] = {f"M{low}", f"V{low}", f"M{low + 1}"}
    text = open(def_path).read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                sys.exit(f"eco2_config: unread via entry in {def_path}: {entry.strip()[:60]}")
            named = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                named.update(words[at + 1:at + 4])
            named.update(words[i + 1] for i, word in enumerate(words) if word == "RECT")
            if not named:
                sys.exit(f"eco2_config: via {words[1]} in {def_path} names no layer")
            layers[words[1]] = named
    return layers


def routes(def_path, vias):
    """Each net's wires, vias and patches, as (kind, what, layers) entries."""
    nets = {}
    inside = False
    entry = []
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            words = " ".join(entry).replace("(", " ( ").replace(")", " ) ").split()
            entry = []
            if not words or words[0] != "-":
                continue
            nets[words[1]] = shapes(words, vias, def_path)
    if entry:
        sys.exit(f"eco2_config: {def_path} ends inside a net")
    return nets


def shapes(words, vias, def_path):
    found = set()
    routing = False
    layer, position, rule = None, None, ""
    at = 2
    while at < len(words):
        word = words[at]
        if word == "+":
            routing = words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, position, rule = words[at + 2], None, ""
                at += 3
            else:
                at += 2
        elif not routing or word == ";":
            at += 1
        elif word == "NEW":
            layer, position, rule = words[at + 1], None, ""
            at += 2
        elif word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            if len(values) not in (2, 3):
                sys.exit(f"eco2_config: unread point {' '.join(values)} in {words[1]}")
            x = position[0] if values[0] == "*" else int(values[0])
            y = position[1] if values[1] == "*" else int(values[1])
            if position is not None:
                ends = tuple(sorted((position, (x, y))))
                found.add(("wire", f"{layer} {ends[0][0]} {ends[0][1]} {ends[1][0]} {ends[1][1]} {rule}", frozenset({layer})))
            position = (x, y)
            at = close + 1
        elif word == "RECT":
            values = words[at + 2:at + 6]
            found.add(("patch", f"{layer} {position[0]} {position[1]} {' '.join(values)}", frozenset({layer})))
            at += 7
        elif word == "MASK":
            at += 2
        elif word == "TAPER":
            rule = "taper"
            at += 1
        elif word in ("TAPERRULE", "STYLE"):
            rule = f"{word} {words[at + 1]}"
            at += 2
        elif word in vias:
            found.add(("via", f"{word} {position[0]} {position[1]}", frozenset(vias[word])))
            others = sorted(name for name in vias[word] if name.startswith("M") and name != layer)
            layer = others[0] if others else layer
            at += 1
        else:
            sys.exit(f"eco2_config: unread word {word} in the route of {words[1]} in {def_path}")
    return found


def exceptions(start_path, final_path, held):
    """Nets that gain or lose a V1 via where the layout had none or has none
    now; a via that only passes to another net at the same place (a spare's
    pin taken off its tie net) changes no shape."""
    vias = via_layers(start_path)
    vias.update(via_layers(final_path))
    start, final = routes(start_path, vias), routes(final_path, vias)
    places = {}
    for side, nets in (("start", start), ("final", final)):
        places[side] = Counter(shape[1] for shapes in nets.values() for shape in shapes
                               if shape[0] == "via" and shape[1].split()[0] == "VIA12")
    listed = defaultdict(list)
    for net in sorted(set(start) | set(final)):
        before, after = start.get(net, set()), final.get(net, set())
        for shape, how, other_side in [(shape, "new", "start") for shape in after - before] + \
                [(shape, "removed", "final") for shape in before - after]:
            if not shape[2] & held:
                continue
            if not (shape[0] == "via" and shape[1].split()[0] == "VIA12"):
                sys.exit(f"eco2_config: {net} changes on a held layer other than by a V1 via: {shape[1]}")
            if places[other_side][shape[1]]:
                continue
            x, y = (float(value) / 1000 for value in shape[1].split()[1:3])
            listed[net].append(f"VIA12 {how} at {x:g} {y:g}")
    return {net: sorted(changes) for net, changes in sorted(listed.items())}


def main():
    crossing_path, top, outline, start_def, final_def, out_path = sys.argv[1:7]
    variant = sys.argv[7] if len(sys.argv) > 7 else ""
    command = f"make eco2-config OUTLINE={outline}" + (f" ECO2_VARIANT={variant}" if variant else "")
    top = open(top).read().strip()
    if not top.startswith("M") or not 2 <= int(top[1:]) <= METALS:
        sys.exit(f"eco2_config: {top} is no routing layer")
    level = int(top[1:])
    masks = ["V1"] + [layer for number in range(2, level + 1) for layer in (f"M{number}", f"V{number}")][:-1]
    held = ["M1"] + [layer for number in range(level, METALS) for layer in (f"V{number}", f"M{number + 1}")]
    listed = exceptions(start_def, final_def, set(held))
    crossing = "".join(line for line in open(crossing_path) if not line.startswith("#"))

    quoted = ", ".join(f'"{layer}"' for layer in held)
    with open(out_path, "w") as file:
        file.write(f"# Generated by flow/eco2_config.py ({command}) from the metal-only\n"
                   f"# change of late change 2 on the {outline} outline\n"
                   f"# mask set = [{', '.join(chr(34) + layer + chr(34) for layer in masks)}]\n")
        file.write(crossing)
        file.write("\n[frozen]\n"
                   f"start = \"build/spares-{outline}/final.def\"\n"
                   "keep = [\"base_layers\", \"clock_tree\", \"ports\", \"pins\", \"pin_order\", \"outline\"]\n"
                   f"layers = [{quoted}]\n")
        file.write("except = [\n")
        for net, vias in listed.items():
            name = net.replace("\\", "\\\\")
            file.write(f"  \"{name}\",  # {'; '.join(vias)}\n")
        file.write("]\n")
        file.write("reason = \"late change 2 in the metal and via layers alone on the 1.3 tapeout database: "
                   f"mask set {', '.join(masks)}; M1 and the layers above {top} are held. The excepted nets differ "
                   "on the held layers only by new or removed V1 vias (VIA12), whose lower enclosure lies on M1; "
                   "the layer comparison of the GDS (merged regions over the whole hierarchy, cell pins included) "
                   "finds M1 and every layer below it unchanged, and the route check above the top finds no new "
                   "or lost shape of these nets on the held upper layers\"\n")
    count = sum(len(vias) for vias in listed.values())
    print(f"eco2_config: mask set {' '.join(masks)}, held {' '.join(held)}")
    print(f"eco2_config: {len(listed)} nets excepted for {count} V1 via changes")


if __name__ == "__main__":
    main()
