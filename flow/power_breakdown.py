#!/usr/bin/env python3
"""Power of sign-off runs by kind and by unit, from the power check's per-instance table."""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LEAKAGE_HEADER = ["instance", "cell", "leakage_w"]
# The sign-off's own figures that the breakdown must add up to, in mW
SIGNOFF_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns"]
TOLERANCE_MW = 1e-3

KINDS = [
    ("macro_clock", "macros, clock pins"),
    ("macro_other", "macros, other pins"),
    ("macro_static", "macros, specification's figure"),
    ("clock_tree", "clock tree and clock gates"),
    ("flops", "flops"),
    ("logic", "logic"),
    ("leakage", "leakage, TT"),
]

# Cells at the top of the hierarchy, by name
TOP_GROUPS = [
    (r"clkbuf_", "clock tree buffers"),
    (r"spare_c\d+_", "spares"),
    (r"(FILLER|TAP_TAPCELL|PHY_EDGE_ROW)_", "fill, taps and end caps"),
    (r"(input|output)\d+$", "port buffers"),
    (r"(rebuffer|hold|load_slew|remap)\d+$", "repair buffers"),
    (r"scan_out_(gate|buffer)_\d+$", "scan outputs"),
    (r"_\d+_$", "logic without a unit name"),
]

MACRO_GROUPS = [
    (r"u_l1_way\d+$", "L1 BTB ways"),
    (r"u_counter\d+$", "counter banks"),
    (r"u_l2_way\d+$", "L2 ways"),
]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, header):
    rows = []
    with open(path) as file:
        first = file.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: header is {first}, not {header}")
        for count, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{count}: {len(fields)} fields, not {len(header)}")
            where = f"{path}:{count}"
            rows.append((fields[0], fields[1], [number(field, where) for field in fields[2:]]))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open(path) as file:
        for count, line in enumerate(file, start=1):
            fields = line.split()
            if line.startswith("GROUP"):
                if len(fields) != 3 or fields[1] not in groups:
                    raise InputError(f"{path}:{count}: cannot read '{line.strip()}'")
                groups[fields[1]].add(fields[2])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise InputError(f"{path}: the check's script did not finish")
    if not groups["sequential"] or not groups["clock"]:
        raise InputError(f"{path}: no sequential or no clock group")
    return groups


def read_activity(path, pins):
    """Transitions per second and duty of each pin, as the sign-off annotated them."""
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')
    found = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in pins:
                found[match.group(1)] = (number(match.group(2), path), number(match.group(3), path))
    missing = sorted(set(pins) - set(found))
    if missing:
        raise InputError(f"{path}: no activity of {', '.join(missing)}")
    return found


def clock_pin(path):
    """Energy of one rising and of one falling edge at the macro's clk pin, in pJ, and its load in pF."""
    text = Path(path).read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not cell or not capacitance or not voltage:
        raise InputError(f"{path}: no cell, load unit or 1V voltage unit")
    scale = {"ff": 1e-3, "pf": 1.0}.get(capacitance.group(1).lower())
    if scale is None:
        raise InputError(f"{path}: load unit {capacitance.group(1)}")
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        raise InputError(f"{path}: no clk pin")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin.group(1))
        if not table:
            raise InputError(f"{path}: clk pin has no {edge}")
        values = {number(value, path) for value in table.group(1).split(",")}
        # The value would depend on the clock's slew, which the breakdown does not know
        if len(values) != 1:
            raise InputError(f"{path}: clk {edge} varies with slew: {sorted(values)}")
        energy[edge] = values.pop() * scale
    load = re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)\s*;", pin.group(1))
    if not load:
        raise InputError(f"{path}: clk pin has no capacitance")
    return cell.group(1), energy["rise_power"], energy["fall_power"], number(load.group(1), path) * scale


def macro_figures(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    try:
        figures = limits["power"]["macro_mw"]
    except KeyError:
        raise InputError(f"{path}: no [power] macro_mw")
    return {cell: number(value, path) for cell, value in figures.items()}


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    for pattern, group in TOP_GROUPS:
        if re.match(pattern, name):
            return group
    return "other cells at the top"


def breakdown(run, pin_energy):
    name, folder, limits, leakage_ss = run
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [figure for figure in SIGNOFF_FIGURES if figure not in figures]
    if missing:
        raise InputError(f"{folder}/report.json: no {', '.join(missing)}")
    rows = read_table(folder / "power" / "instances.tsv", INSTANCE_HEADER)
    groups = read_groups(folder / "power" / "clocks.log")
    static = macro_figures(limits)

    macros = {instance: cell for instance, cell, _ in rows if cell in pin_energy}
    if not macros:
        raise InputError(f"{folder}/power/instances.tsv: no macro of {', '.join(sorted(pin_energy))}")
    activity = read_activity(folder / "activity" / "activity.tcl", [f"{macro}.clk" for macro in macros])
    rates = {macro: activity[f"{macro}.clk"][0] for macro in macros}

    kinds = collections.Counter()
    units = collections.Counter()
    counts = collections.Counter()
    groups_mw = collections.Counter()
    for instance, cell, (internal, switching, leakage, total) in rows:
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise InputError(f"{folder}/power/instances.tsv: {instance}: the columns do not add up to its total")
        unit = unit_of(instance)
        counts[unit] += 1
        units[unit] += total * 1e3
        kinds["leakage"] += leakage * 1e3
        if instance in macros:
            rise, fall = pin_energy[cell]
            clock_mw = (rise + fall) / 2 * rates[instance] * 1e-9
            kinds["macro_clock"] += clock_mw
            kinds["macro_other"] += (internal + switching) * 1e3 - clock_mw
            if cell not in static:
                raise InputError(f"{limits}: no figure of {cell}")
            kinds["macro_static"] += static[cell]
            units[unit] += static[cell]
            groups_mw["macro"] += total * 1e3 + static[cell]
        elif instance in groups["clock"]:
            kinds["clock_tree"] += (internal + switching) * 1e3
            groups_mw["clock"] += total * 1e3
        elif instance in groups["sequential"]:
            kinds["flops"] += (internal + switching) * 1e3
            groups_mw["sequential"] += total * 1e3
        else:
            kinds["logic"] += (internal + switching) * 1e3
            groups_mw["combinational"] += total * 1e3
        groups_mw["internal"] += internal * 1e3
        groups_mw["switching"] += switching * 1e3

    # Everything must add up to the sign-off's own figures
    checks = [
        ("power_mw", sum(kinds.values())),
        ("macro_power_mw", groups_mw["macro"]),
        ("clock_power_mw", groups_mw["clock"]),
        ("sequential_power_mw", groups_mw["sequential"]),
        ("combinational_power_mw", groups_mw["combinational"]),
        ("internal_power_mw", groups_mw["internal"]),
        ("switching_power_mw", groups_mw["switching"]),
        ("leakage_power_mw", kinds["leakage"]),
    ]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"{name}: the breakdown gives {figure} {value:.4f}, the sign-off {figures[figure]:.4f}")

    # The clock pins' share from the Liberty figure and the clock alone
    frequency_ghz = 1.0 / figures["period_ns"]
    per_cycle = {cell: rise + fall for cell, (rise, fall) in pin_energy.items()}
    expected_clock = sum(per_cycle[cell] for cell in macros.values()) * frequency_ghz
    if abs(expected_clock - kinds["macro_clock"]) > 1e-3 * expected_clock:
        raise InputError(f"{name}: the macros' clock pins toggle at other than twice the clock: "
                         f"{kinds['macro_clock']:.4f} mW against {expected_clock:.4f} mW")
    if kinds["macro_other"] < 0:
        raise InputError(f"{name}: the macros' internal power is below their clock pins' share")

    leakage = {}
    if leakage_ss != "-":
        ss_rows = read_table(leakage_ss, LEAKAGE_HEADER)
        tt_cells = {instance: cell for instance, cell, _ in rows}
        ss_cells = {instance: cell for instance, cell, _ in ss_rows}
        if ss_cells != tt_cells:
            different = sorted(set(ss_cells.items()) ^ set(tt_cells.items()))[:3]
            raise InputError(f"{leakage_ss}: not the instances of {name} ({different} ...)")
        leakage["macros"] = sum(values[0] for instance, _, values in ss_rows if instance in macros) * 1e3
        leakage["cells"] = sum(values[0] for instance, _, values in ss_rows if instance not in macros) * 1e3
    leakage_tt_macros = sum(values[2] for instance, _, values in rows if instance in macros) * 1e3

    return {
        "name": name,
        "frequency_ghz": frequency_ghz,
        "power_mw": figures["power_mw"],
        "macro_power_mw": figures["macro_power_mw"],
        "kinds": kinds,
        "units": units,
        "counts": counts,
        "macros": len(macros),
        "leakage_ss": leakage,
        "leakage_tt": {"macros": leakage_tt_macros, "cells": kinds["leakage"] - leakage_tt_macros},
    }


def unit_order(results):
    units = collections.Counter()
    for result in results:
        units.update({unit: 0.0 for unit in result["units"]})
    units.update(results[0]["units"])
    named = sorted((unit for unit in units if unit.startswith("u_") and not any(
        re.match(pattern, unit) for pattern, _ in MACRO_GROUPS)), key=lambda unit: -units[unit])
    macros = [unit for unit in sorted(units) if any(re.match(pattern, unit) for pattern, _ in MACRO_GROUPS)]
    top = [unit for unit in sorted(units, key=lambda unit: -units[unit])
           if unit not in named and unit not in macros]
    return named, macros, top


def write(results, pin_energy, out):
    lines = ["# Generated by flow/power_breakdown.py (make power-breakdown): power of the sign-off runs "
             "by kind and by unit, in mW"]
    width = 12
    names = "".join(f"{result['name']:>{width}}" for result in results)

    lines.append("")
    lines.append("clock pin energy from the macro Liberty, pJ a rising and a falling edge")
    for cell, (rise, fall) in sorted(pin_energy.items()):
        lines.append(f"  {cell}: {rise:.3f} and {fall:.3f}, {rise + fall:.3f} a cycle")

    lines.append("")
    lines.append(f"{'by kind':40}{names}")
    for key, label in KINDS:
        lines.append(f"{label:40}" + "".join(f"{result['kinds'][key]:{width}.3f}" for result in results))
    lines.append(f"{'total (the sign-off power_mw)':40}" + "".join(
        f"{result['power_mw']:{width}.3f}" for result in results))
    lines.append(f"{'  of it leakage of the macros, TT':40}" + "".join(
        f"{result['leakage_tt']['macros']:{width}.3f}" for result in results))
    lines.append(f"{'  of it leakage of the cells, TT':40}" + "".join(
        f"{result['leakage_tt']['cells']:{width}.3f}" for result in results))
    for part in ("macros", "cells"):
        label = f"leakage of the {part}, SS"
        lines.append(f"{label:40}" + "".join(
            f"{result['leakage_ss'][part]:{width}.3f}" if result["leakage_ss"] else f"{'-':>{width}}"
            for result in results))

    lines.append("")
    energies = sorted({round(rise + fall, 6) for rise, fall in pin_energy.values()})
    per_cycle = " or ".join(f"{energy:.3f}" for energy in energies)
    for result in results:
        kinds = result["kinds"]
        leakage = result["leakage_tt"]["macros"]
        total = kinds["macro_clock"] + kinds["macro_other"] + leakage + kinds["macro_static"]
        lines.append(f"macro check {result['name']}: {result['macros']} clock pins x {per_cycle} pJ x "
                     f"{result['frequency_ghz']:.4f} GHz = {kinds['macro_clock']:.3f}, "
                     f"other pins {kinds['macro_other']:.3f}, leakage {leakage:.3f}, "
                     f"specification's figure {kinds['macro_static']:.3f}: {total:.3f} "
                     f"against the sign-off's macro_power_mw {result['macro_power_mw']:.3f}")

    named, macros, top = unit_order(results)
    lines.append("")
    lines.append(f"by unit, the first level of each name (cells of {results[0]['name']})")
    lines.append(f"{'unit':40}{'cells':>8}{names}")
    for unit in named + macros + top:
        lines.append(f"{unit:40}{results[0]['counts'][unit]:8d}" + "".join(
            f"{result['units'][unit]:{width}.3f}" for result in results))
    lines.append("")
    lines.append(f"{'macros by kind':40}{'':>8}{names}")
    for pattern, label in MACRO_GROUPS:
        members = [unit for unit in macros if re.match(pattern, unit)]
        lines.append(f"{label + f' ({len(members)})':40}{'':>8}" + "".join(
            f"{sum(result['units'][unit] for unit in members):{width}.3f}" for result in results))

    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro-lib", action="append", required=True, help="the kit's Liberty of a macro")
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "FOLDER", "LIMITS", "LEAKAGE_SS"),
                        help="a sign-off run's folder, its limits file and the flow's leakage table at SS (or -)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        pin_energy = {}
        for path in arguments.macro_lib:
            cell, rise, fall, _ = clock_pin(path)
            pin_energy[cell] = (rise, fall)
        results = [breakdown(run, pin_energy) for run in arguments.run]
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    write(results, pin_energy, arguments.out)


if __name__ == "__main__":
    main()
