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
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns", "workload_ns"]
TOLERANCE_MW = 1e-3
# The activity's window ends part of a cycle off the workload's clock edges and
# its figures have six digits, so a macro's clock edges are judged to one edge
EDGE_TOLERANCE = 1.0

KINDS = [
    ("macro_clock", "macros, clock pins"),
    ("macro_other", "macros, other pins"),
    ("macro_static", "macros, specification's figure"),
    ("clock_tree", "clock tree and clock gates"),
    ("macro_gates", "macros' clock gates and their flops"),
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

# Release 1.5's gate of each macro, by the macro's unit
GATE_OF = [(r"u_l1_way(\d+)$", "u_l1_gate"), (r"u_counter(\d+)$", "u_counter_gate"), (r"u_l2_way(\d+)$", "u_l2_gate")]
GATE_UNIT = r"u_(l1|counter|l2)_gate\d+$"
GATES = "macros' clock gates"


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
    clocks = {}
    finished = False
    with open(path) as file:
        for count, line in enumerate(file, start=1):
            fields = line.split()
            if line.startswith("GROUP"):
                if len(fields) != 3 or fields[1] not in groups:
                    raise InputError(f"{path}:{count}: cannot read '{line.strip()}'")
                groups[fields[1]].add(fields[2])
            elif line.startswith("CLOCK"):
                if len(fields) != 4:
                    raise InputError(f"{path}:{count}: cannot read '{line.strip()}'")
                clocks[fields[1]] = number(fields[2], f"{path}:{count}") * 1e9
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise InputError(f"{path}: the check's script did not finish")
    if not groups["sequential"] or not groups["clock"]:
        raise InputError(f"{path}: no sequential or no clock group")
    return groups, clocks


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


def read_limits(path):
    """A limits file and the files it includes, its own first."""
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    included = limits.get("include", [])
    if isinstance(included, str):
        included = [included]
    chain = [(path, limits)]
    for name in included:
        if not isinstance(name, str) or "$" in name:
            raise InputError(f"{path}: cannot follow include {name!r}")
        chain += read_limits(name)
    return chain


def macro_figures(path):
    for where, limits in read_limits(path):
        figures = limits.get("power", {}).get("macro_mw")
        if figures is not None:
            return {cell: number(value, where) for cell, value in figures.items()}
    raise InputError(f"{path}: no [power] macro_mw")


def power_limit(path):
    """The power_mw ceiling of the run's own limits, or None where it has none."""
    for _, limits in read_limits(path):
        for goal in limits.get("goal", []):
            if goal.get("figure") == "power_mw" and "max" in goal:
                return float(goal["max"])
    return None


def unit_of(name):
    if "." in name:
        unit = name.split(".")[0]
        return GATES if re.match(GATE_UNIT, unit) else unit
    for pattern, group in TOP_GROUPS:
        if re.match(pattern, name):
            return group
    return "other cells at the top"


def gate_of(macro):
    unit = macro.split(".")[0]
    for pattern, gate in GATE_OF:
        match = re.match(pattern, unit)
        if match:
            return f"{gate}{match.group(1)}"
    raise InputError(f"{macro}: no gate name for this macro")


def group_of(macro):
    unit = macro.split(".")[0]
    for pattern, label in MACRO_GROUPS:
        if re.match(pattern, unit):
            return label
    raise InputError(f"{macro}: in no macro group")


def breakdown(run, pin_energy):
    name, folder, limits, leakage_ss = run
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [figure for figure in SIGNOFF_FIGURES if figure not in figures]
    if missing:
        raise InputError(f"{folder}/report.json: no {', '.join(missing)}")
    rows = read_table(folder / "power" / "instances.tsv", INSTANCE_HEADER)
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    static = macro_figures(limits)
    period = figures["period_ns"]

    # The clock that the power check times at the sign-off's period
    clock = [port for port, clock_period in clocks.items() if abs(clock_period - period) < 1e-3]
    if len(clock) != 1:
        raise InputError(f"{folder}/power/clocks.log: {len(clock)} clocks of {period} ns")
    clock = clock[0]

    macros = {instance: cell for instance, cell, _ in rows if cell in pin_energy}
    if not macros:
        raise InputError(f"{folder}/power/instances.tsv: no macro of {', '.join(sorted(pin_energy))}")
    names = {instance for instance, _, _ in rows}
    gated = {macro for macro in macros if f"{gate_of(macro)}.u_icg" in names}
    if gated and gated != set(macros):
        raise InputError(f"{name}: {len(gated)} of {len(macros)} macros have a clock gate")
    pins = [clock] + [f"{macro}.{pin}" for macro in macros for pin in ("clk", "ce_in")]
    activity = read_activity(folder / "activity" / "activity.tcl", pins)
    rates = {macro: activity[f"{macro}.clk"][0] for macro in macros}

    # Clock edges at each macro against its own chip enable: every cycle
    # without a gate, the enabled cycles and one after each run with one
    clock_rate = activity[clock][0]
    if abs(clock_rate * period * 1e-9 / 2 - 1) > 1e-3:
        raise InputError(f"{name}: {clock} toggles {clock_rate:.6g} times a second, not twice in {period} ns")
    cycles = figures["workload_ns"] / period
    edges = {}
    wrong = []
    for macro in sorted(macros):
        share = rates[macro] / clock_rate
        rate, duty = activity[f"{macro}.ce_in"]
        passed = min(1.0, duty + rate / clock_rate) if gated else 1.0
        edges[macro] = (share, duty, passed)
        if abs(share - passed) * cycles > EDGE_TOLERANCE:
            wrong.append(f"{macro} takes an edge in {100 * share:.3f}% of the cycles, "
                         + (f"its chip enable and trailing edges in {100 * passed:.3f}%" if gated
                            else "not in every cycle as it must without a gate"))
    if wrong:
        raise InputError(f"{name}: macro clock pins against {'their chip enables' if gated else clock}: "
                         + "; ".join(wrong))

    kinds = collections.Counter()
    units = collections.Counter()
    counts = collections.Counter()
    groups_mw = collections.Counter()
    clock_groups = collections.Counter()
    for instance, cell, (internal, switching, leakage, total) in rows:
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise InputError(f"{folder}/power/instances.tsv: {instance}: the columns do not add up to its total")
        unit = unit_of(instance)
        counts[unit] += 1
        units[unit] += total * 1e3
        kinds["leakage"] += leakage * 1e3
        dynamic = (internal + switching) * 1e3
        if instance in macros:
            rise, fall = pin_energy[cell]
            clock_mw = (rise + fall) / 2 * rates[instance] * 1e-9
            kinds["macro_clock"] += clock_mw
            clock_groups[group_of(instance)] += clock_mw
            kinds["macro_other"] += dynamic - clock_mw
            if cell not in static:
                raise InputError(f"{limits}: no figure of {cell}")
            kinds["macro_static"] += static[cell]
            units[unit] += static[cell]
            groups_mw["macro"] += total * 1e3 + static[cell]
        else:
            if instance in groups["clock"]:
                group = "clock"
                kind = "clock_tree"
            elif instance in groups["sequential"]:
                group = "sequential"
                kind = "flops"
            else:
                group = "combinational"
                kind = "logic"
            # The macro gates and their flops stay in the sign-off's groups
            if unit == GATES:
                kind = "macro_gates"
            kinds[kind] += dynamic
            groups_mw[group] += total * 1e3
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
    if kinds["macro_other"] < 0:
        raise InputError(f"{name}: the macros' internal power is below their clock pins' share")
    if gated and counts[GATES] != 2 * len(macros):
        raise InputError(f"{name}: {counts[GATES]} cells of the macros' gates, not a gate and a flop for each macro")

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
        "frequency_ghz": 1.0 / period,
        "period_ns": period,
        "power_mw": figures["power_mw"],
        "macro_power_mw": figures["macro_power_mw"],
        "limit_mw": power_limit(limits),
        "gated": bool(gated),
        "edges": edges,
        "clock_groups": clock_groups,
        "kinds": kinds,
        "units": units,
        "counts": counts,
        "macros": len(macros),
        "leakage_ss": leakage,
        "leakage_tt": {"macros": leakage_tt_macros, "cells": kinds["leakage"] - leakage_tt_macros},
    }


def read_counts(path):
    """Each macro's cycles, enabled cycles and clock edges on the RTL, by period, from make power-counts."""
    fields = ["cycles", "enabled", "edges", "edges_15"]
    counts = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["period_ns", "macro"] or any(field not in header for field in fields):
            raise InputError(f"{path}:1: not a table of make power-counts")
        for count, line in enumerate(file, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise InputError(f"{path}:{count}: {len(values)} fields, not {len(header)}")
            row = dict(zip(header, values))
            period = number(row["period_ns"], f"{path}:{count}")
            counts.setdefault(period, {})[row["macro"]] = {
                field: number(row[field], f"{path}:{count}") for field in fields}
    if not counts:
        raise InputError(f"{path}: no counts")
    return counts


def counts_at(counts, period):
    for key, macros in counts.items():
        if abs(key - period) < 1e-3:
            return macros
    return None


def unit_order(results):
    units = collections.Counter()
    for result in results:
        units.update({unit: 0.0 for unit in result["units"]})
    units.update(results[0]["units"])
    named = sorted((unit for unit in units if unit.startswith("u_") and not any(
        re.match(pattern, unit) for pattern, _ in MACRO_GROUPS)), key=lambda unit: -units[unit])
    macros = [unit for unit in sorted(units) if any(re.match(pattern, unit) for pattern, _ in MACRO_GROUPS)]
    macros += [GATES] if GATES in units else []
    top = [unit for unit in sorted(units, key=lambda unit: -units[unit])
           if unit not in named and unit not in macros]
    return named, macros, top


def write(results, pin_energy, counts, pairs, out):
    lines = ["# Generated by flow/power_breakdown.py (make power-breakdown, make power-breakdown-lp): power of "
             "the sign-off runs by kind and by unit, in mW"]
    width = max(12, max(len(result["name"]) + 2 for result in results))
    names = "".join(f"{result['name']:>{width}}" for result in results)
    by_name = {result["name"]: result for result in results}

    def row(label, values, form=".3f"):
        return f"{label:48}" + "".join(
            f"{'-':>{width}}" if value is None else f"{value:{width}{form}}" for value in values)

    lines.append("")
    lines.append("clock pin energy from the macro Liberty, pJ a rising and a falling edge")
    for cell, (rise, fall) in sorted(pin_energy.items()):
        lines.append(f"  {cell}: {rise:.3f} and {fall:.3f}, {rise + fall:.3f} a cycle")

    lines.append("")
    lines.append(f"{'by kind':48}{names}")
    for key, label in KINDS:
        lines.append(row(label, [result["kinds"][key] for result in results]))
    lines.append(row("total (the sign-off power_mw)", [result["power_mw"] for result in results]))
    lines.append(row("  of it leakage of the macros, TT", [result["leakage_tt"]["macros"] for result in results]))
    lines.append(row("  of it leakage of the cells, TT", [result["leakage_tt"]["cells"] for result in results]))
    for part in ("macros", "cells"):
        lines.append(row(f"leakage of the {part}, SS",
                         [result["leakage_ss"][part] if result["leakage_ss"] else None for result in results]))
    lines.append(row("macros' clock pins, % of the total",
                     [100 * result["kinds"]["macro_clock"] / result["power_mw"] for result in results], ".2f"))
    limits = [result["limit_mw"] for result in results]
    lines.append(row("power_mw limit of the run's limits", limits, ".1f"))
    lines.append(row("margin to the limit", [
        None if limit is None else limit - result["power_mw"] for limit, result in zip(limits, results)]))

    lines.append("")
    energies = sorted({round(rise + fall, 6) for rise, fall in pin_energy.values()})
    per_cycle = " or ".join(f"{energy:.3f}" for energy in energies)
    for result in results:
        kinds = result["kinds"]
        leakage = result["leakage_tt"]["macros"]
        total = kinds["macro_clock"] + kinds["macro_other"] + leakage + kinds["macro_static"]
        share = sum(share for share, _, _ in result["edges"].values()) / len(result["edges"])
        lines.append(f"macro check {result['name']}: {result['macros']} clock pins x {per_cycle} pJ x "
                     f"{result['frequency_ghz']:.4f} GHz x {100 * share:.2f}% of the cycles = "
                     f"{kinds['macro_clock']:.3f}, other pins {kinds['macro_other']:.3f}, leakage {leakage:.3f}, "
                     f"specification's figure {kinds['macro_static']:.3f}: {total:.3f} "
                     f"against the sign-off's macro_power_mw {result['macro_power_mw']:.3f}")

    # Edges and chip enables by macro group, as % of the cycles
    lines.append("")
    lines.append(f"{'macro clock edges, % of the cycles':48}{names}")
    labels = [label for _, label in MACRO_GROUPS] + ["all macros"]

    def group_share(result, label, column):
        members = [edges for macro, edges in result["edges"].items()
                   if label == "all macros" or group_of(macro) == label]
        return 100 * sum(edges[column] for edges in members) / len(members)

    for label in labels:
        lines.append(row(f"{label}, edges (sign-off activity)",
                         [group_share(result, label, 0) for result in results], ".2f"))
    for label in labels:
        lines.append(row(f"{label}, chip enable (sign-off activity)",
                         [group_share(result, label, 1) for result in results], ".2f"))
    if counts is not None:
        for label, field in [("edges", None), ("chip enable", "enabled")]:
            for group in labels:
                values = []
                for result in results:
                    macros = counts_at(counts, result["period_ns"])
                    if macros is None:
                        raise InputError(f"the counts have no run at {result['period_ns']} ns")
                    members = [macro.split(".")[0] for macro in result["edges"]
                               if group == "all macros" or group_of(macro) == group]
                    missing = [unit for unit in members if unit not in macros]
                    if missing:
                        raise InputError(f"the counts have no row of {', '.join(missing)} "
                                         f"at {result['period_ns']} ns")
                    column = field or ("edges_15" if result["gated"] else "edges")
                    values.append(100 * sum(macros[unit][column] for unit in members)
                                  / sum(macros[unit]["cycles"] for unit in members))
                lines.append(row(f"{group}, {label} (RTL counts)", values, ".2f"))

    named, macros, top = unit_order(results)
    samples = [results[0]] + [result for result in results if result["gated"] != results[0]["gated"]][:1]
    lines.append("")
    lines.append("by unit, the first level of each name (cells of "
                 + " and of ".join(sample["name"] for sample in samples) + ")")
    cells = "".join(f"{'cells':>8}" for _ in samples)
    lines.append(f"{'unit':48}{cells}{names}")
    for unit in named + macros + top:
        lines.append(f"{unit:48}" + "".join(f"{sample['counts'][unit]:8d}" for sample in samples) + "".join(
            f"{result['units'][unit]:{width}.3f}" for result in results))
    lines.append("")
    lines.append(f"{'macros by kind':48}{'':>{8 * len(samples)}}{names}")
    for pattern, label in MACRO_GROUPS:
        members = [unit for unit in macros if re.match(pattern, unit)]
        lines.append(f"{label + f' ({len(members)})':48}{'':>{8 * len(samples)}}" + "".join(
            f"{sum(result['units'][unit] for unit in members):{width}.3f}" for result in results))

    for before, after in pairs:
        first, second = by_name[before], by_name[after]
        lines.append("")
        lines.append(f"{'from ' + before + ' to ' + after:48}{before:>{width}}{after:>{width}}{'change':>{width}}")
        for key, label in KINDS:
            lines.append(f"{label:48}" + "".join(
                f"{value:{width}.3f}" for value in (first["kinds"][key], second["kinds"][key],
                                                     second["kinds"][key] - first["kinds"][key])))
        lines.append(f"{'total':48}" + "".join(f"{value:{width}.3f}" for value in (
            first["power_mw"], second["power_mw"], second["power_mw"] - first["power_mw"])))
        rest = [result["power_mw"] - result["kinds"]["macro_clock"] - result["kinds"]["macro_gates"]
                for result in (first, second)]
        lines.append(f"{'all but the clock pins and the gates':48}" + "".join(
            f"{value:{width}.3f}" for value in (rest[0], rest[1], rest[1] - rest[0])))
        for _, label in MACRO_GROUPS:
            lines.append(f"{'clock pins, ' + label:48}" + "".join(f"{value:{width}.3f}" for value in (
                first["clock_groups"][label], second["clock_groups"][label],
                second["clock_groups"][label] - first["clock_groups"][label])))

    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro-lib", action="append", required=True, help="the kit's Liberty of a macro")
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "FOLDER", "LIMITS", "LEAKAGE_SS"),
                        help="a sign-off run's folder, its limits file and the flow's leakage table at SS (or -)")
    parser.add_argument("--counts", help="the access counts of make power-counts, to set beside the activity")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"),
                        help="two runs by name whose kinds are compared")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        pin_energy = {}
        for path in arguments.macro_lib:
            cell, rise, fall, _ = clock_pin(path)
            pin_energy[cell] = (rise, fall)
        results = [breakdown(run, pin_energy) for run in arguments.run]
        run_names = {result["name"] for result in results}
        unknown = sorted({name for pair in arguments.pair for name in pair} - run_names)
        if unknown:
            raise InputError(f"--pair names no run {', '.join(unknown)}")
        counts = read_counts(arguments.counts) if arguments.counts else None
        write(results, pin_energy, counts, arguments.pair, arguments.out)
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
