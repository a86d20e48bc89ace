#!/usr/bin/env python3
"""Access counts of the SRAM macros from the workload runs of the bench with tests/power/macro_access.sv."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

FIELDS = ["cycles", "unknown", "enabled", "reads", "writes", "trailing", "edges", "unknown_edges", "accesses"]
LINE = re.compile(r"MACRO-ACCESS \S*\.dut\.(\w+)\.u_macro\.u_access "
                  + " ".join(rf"{field} (\d+)" for field in FIELDS) + "$")
MACROS = [f"u_l1_way{n}" for n in range(4)] + [f"u_counter{n}" for n in range(4)] + [f"u_l2_way{n}" for n in range(8)]
GROUPS = [("L1 BTB ways", "u_l1_way"), ("counter banks", "u_counter"), ("L2 ways", "u_l2_way"), ("all macros", "u_")]


class InputError(Exception):
    pass


def read_log(path):
    counts = {}
    figure = None
    verdict = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            line = line.rstrip("\n")
            if line.startswith("MACRO-ACCESS"):
                match = LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read '{line}'")
                if match.group(1) in counts:
                    raise InputError(f"{path}:{number}: {match.group(1)} counted twice")
                counts[match.group(1)] = dict(zip(FIELDS, map(int, match.groups()[1:])))
            elif line.startswith("FIGURE cycles "):
                figure = int(line.split()[2])
            elif line.startswith("BENCH PASS"):
                verdict = verdict or "pass"
            elif line.startswith("BENCH FAIL"):
                verdict = "fail"
    if verdict != "pass":
        raise InputError(f"{path}: the bench run did not pass")
    if figure is None:
        raise InputError(f"{path}: no FIGURE cycles line")
    missing = [macro for macro in MACROS if macro not in counts]
    if missing:
        raise InputError(f"{path}: no line of {', '.join(missing)}")
    extra = sorted(set(counts) - set(MACROS))
    if extra:
        raise InputError(f"{path}: lines of unknown macros {', '.join(extra)}")
    return figure, counts


def workload_cycles(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_cycles" and "min" in goal and goal["min"] == goal.get("max"):
            return int(goal["min"])
    raise InputError(f"{path}: no bench_cycles goal with min equal to max")


def check(period, expected, before, after):
    """Every rule that the counts of 1.4.1 and of 1.5 at one clock must meet."""
    figure_before, counts_before = before
    figure_after, counts_after = after
    problems = []
    if figure_before != expected or figure_after != expected:
        problems.append(f"the bench counted {figure_before} cycles on 1.4.1 and {figure_after} on 1.5, "
                        f"the workload takes {expected}")
    for macro in MACROS:
        old, new = counts_before[macro], counts_after[macro]
        for rtl, count, figure in (("1.4.1", old, figure_before), ("1.5", new, figure_after)):
            if count["cycles"] != figure:
                problems.append(f"{macro} {rtl}: {count['cycles']} cycles, the bench {figure}")
            if count["unknown"]:
                problems.append(f"{macro} {rtl}: chip enable unknown at {count['unknown']} edges")
            if count["reads"] + count["writes"] != count["enabled"]:
                problems.append(f"{macro} {rtl}: {count['reads']} reads and {count['writes']} writes "
                                f"in {count['enabled']} enabled cycles")
            if count["accesses"] != count["enabled"]:
                problems.append(f"{macro} {rtl}: its clock pin took {count['accesses']} of {count['enabled']} accesses")
        if old["edges"] != old["cycles"] or old["unknown_edges"]:
            problems.append(f"{macro} 1.4.1: {old['edges']} clock edges in {old['cycles']} cycles")
        for field in ("cycles", "enabled", "reads", "writes", "trailing"):
            if old[field] != new[field]:
                problems.append(f"{macro}: {field} {old[field]} in 1.4.1, {new[field]} in 1.5")
        if new["edges"] != old["trailing"]:
            problems.append(f"{macro}: {new['edges']} edges reach the clock pin in 1.5, "
                            f"not the trailing-edge count {old['trailing']} of 1.4.1")
        # Only the rise to X at the first edge, before the gate's flop is reset
        if new["unknown_edges"] > 1:
            problems.append(f"{macro} 1.5: {new['unknown_edges']} rises to X at the clock pin")
    if problems:
        raise InputError(f"period {period} ns: " + "; ".join(problems))


def table(period, before, after):
    counts_before = before[1]
    counts_after = after[1]
    lines = [f"period {period} ns",
             f"{'macro':16}{'cycles':>8}{'enabled':>9}{'reads':>8}{'writes':>8}{'trailing':>10}{'edges 1.5':>11}"
             f"{'enabled %':>11}{'passed %':>10}{'removed %':>11}"]
    rows = [(macro, [macro]) for macro in MACROS] + [
        (label, [macro for macro in MACROS if macro.startswith(prefix)]) for label, prefix in GROUPS]
    for label, members in rows:
        total = {field: sum(counts_before[macro][field] for macro in members) for field in FIELDS}
        edges = sum(counts_after[macro]["edges"] for macro in members)
        enabled = 100.0 * total["enabled"] / total["cycles"]
        passed = 100.0 * edges / total["cycles"]
        lines.append(f"{label:16}{total['cycles']:8d}{total['enabled']:9d}{total['reads']:8d}{total['writes']:8d}"
                     f"{total['trailing']:10d}{edges:11d}{enabled:11.2f}{passed:10.2f}{100.0 - passed:11.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("PERIOD_NS", "LIMITS", "LOG_141", "LOG_15"),
                        help="one clock: the limits file with its workload's cycle count, the logs of 1.4.1 and 1.5")
    parser.add_argument("--table", required=True, help="the counts, one row a macro and clock")
    parser.add_argument("--out", required=True, help="the report")
    arguments = parser.parse_args()
    report = ["# Generated by flow/macro_access.py (make power-counts): access counts of each macro over the",
              "# workload run on the 1.4.1 RTL, and the edges at its clock pin on the 1.5 RTL"]
    rows = ["period_ns\tmacro\t" + "\t".join(FIELDS) + "\tedges_15\tunknown_edges_15"]
    try:
        for period, limits, log_before, log_after in arguments.run:
            expected = workload_cycles(limits)
            before = read_log(log_before)
            after = read_log(log_after)
            check(period, expected, before, after)
            report.append("")
            report.extend(table(period, before, after))
            for macro in MACROS:
                count = before[1][macro]
                rows.append("\t".join([period, macro] + [str(count[field]) for field in FIELDS]
                                      + [str(after[1][macro]["edges"]), str(after[1][macro]["unknown_edges"])]))
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"macro_access: {error}", file=sys.stderr)
        sys.exit(1)
    report.append("")
    report.append("Every check passed: cycles as the workload, reads and writes as the enabled cycles, every access "
                  "at the clock pin, the edges of 1.5 equal to the trailing-edge count of 1.4.1.")
    Path(arguments.table).write_text("\n".join(rows) + "\n")
    Path(arguments.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
