#!/usr/bin/env python3
"""Splices the routes of the touched nets into the edited layout's DEF.

    eco2_splice.py EDITED.def ROUTED.def CHANGED_NETS.txt OUT.def
    eco2_splice.py --check START.def ROUTED.def CHANGED_NETS.txt TOP

With --check it splices nothing, and fails if a touched net's wires or vias
above TOP (a metal layer) differ from those that it had in START.def.

EDITED.def is the whole layout with the touched nets unrouted; ROUTED.def is
the scratch session's, in which every other net is special wiring. Each
touched net's entry in NETS is replaced by the scratch session's entry; every
other line stays as it was.
"""

import re
import sys


def entries(path):
    """NETS entries by plain name: (first line index, last line index, lines)"""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    found = {}
    index = start + 1
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = lines[first].split()[1].replace("\\", "")
            found[name] = (first, index, lines[first:index + 1])
        index += 1
    return lines, found


def level(name):
    """Metal number of a wire layer; for a via, that of its upper metal"""
    match = re.match(r"M(\d+)$", name)
    if match:
        return int(match.group(1))
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return int(match.group(2))
    sys.exit(f"eco2_splice: unknown layer or via {name}")


def shapes(lines):
    """Wires, vias and patches of one net's routing, with their levels"""
    text = " ".join(lines)
    found = set()
    for path in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        layer = tokens[0]
        x = y = None
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                parts = token.strip("()").split()
                x = x if parts[0] == "*" else int(parts[0])
                y = y if parts[1] == "*" else int(parts[1])
                if previous is not None:
                    found.add((level(layer), "wire", layer, previous, (x, y)))
                previous = (x, y)
            elif token == "RECT":
                found.add((level(layer), "rect", layer, previous, tokens[index + 1]))
                index += 1
            elif token.startswith("VIA") or token.startswith("via"):
                found.add((level(token), "via", token, (x, y)))
                previous = None
            elif token in (";", "+", "USE", "SIGNAL", "CLOCK", "SHAPE", "MASK") or re.match(r"\d+$", token):
                pass
            elif token.startswith("+"):
                break
            index += 1
    return found


def check(start_path, routed_path, changed, top):
    _, start = entries(start_path)
    _, routed = entries(routed_path)
    limit = level(top)
    misses = 0
    for name in changed:
        before = {shape for shape in shapes(start[name][2]) if shape[0] > limit} if name in start else set()
        after = {shape for shape in shapes(routed[name][2]) if shape[0] > limit}
        if before != after:
            print(f"eco2_splice: {name} changes above {top}: {len(before - after)} shapes gone, "
                  f"{len(after - before)} new")
            misses += 1
    print(f"eco2_splice: {len(changed)} touched nets, {misses} with changes above {top}")
    return misses == 0


def main():
    if sys.argv[1] == "--check":
        start_path, routed_path, changed_path, top = sys.argv[2:6]
        changed = [line.strip() for line in open(changed_path) if line.strip()]
        sys.exit(0 if check(start_path, routed_path, changed, top) else 1)
    edited_path, routed_path, changed_path, out_path = sys.argv[1:5]
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    lines, edited = entries(edited_path)
    _, routed = entries(routed_path)
    replace = {}
    for name in changed:
        if name not in edited:
            sys.exit(f"eco2_splice: {name} is not a net of the edited layout")
        if name not in routed:
            sys.exit(f"eco2_splice: {name} was not routed in the scratch session")
        if "ROUTED" not in " ".join(routed[name][2]) and len(routed[name][2]) > 1:
            sys.exit(f"eco2_splice: {name} has no route")
        if any(" M1 " in line and "VIA" not in line for line in routed[name][2]):
            sys.exit(f"eco2_splice: {name} has wire on M1")
        first, last, _ = edited[name]
        replace[first] = (last, routed[name][2])
    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    with open(out_path, "w") as file:
        file.write("\n".join(out))
    print(f"eco2_splice: {len(replace)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
