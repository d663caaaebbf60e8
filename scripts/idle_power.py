#!/usr/bin/env python3
"""Windows, activity files and verdict of the check of idle standard-cell power against full load."""

import argparse
import re
import sys
from pathlib import Path

WINDOW_NAMES = ("load", "idle")
# Window edges fall on falling clock edges, and the activity runs start and stop a quarter period later, where
# neither clock has an edge.
EDGE_OFFSET_NS = 0.25
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")

NET_LINE = re.compile(r"^(\s*)\((.+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")
PORT_RANGE = re.compile(r"^\s*(?:input|output|inout)\s*\[(\d+):(\d+)\]\s*(\w+)\s*;", re.MULTILINE)
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")
RUN_END_LINE = re.compile(r"^ACTIVITY (\S+) to (\S+) ns, (\d+) errors$")


def fail(message):
    sys.exit(f"idle_power: {message}")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        found = FIGURE_LINE.match(line.strip())
        if found:
            figures[found.group(1)] = found.group(2)
    return figures


def read_windows(path):
    """Windows as {name: (start_ns, end_ns)}, from a bench log or a window case of the same lines."""
    text = Path(path).read_text()
    values = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            words = words[1:]
        if len(words) == 2 and re.fullmatch(r"(load|idle)_(start|end)_ns", words[0]):
            values[words[0]] = float(words[1])
    windows = {}
    for name in WINDOW_NAMES:
        start, end = values.get(f"{name}_start_ns"), values.get(f"{name}_end_ns")
        if start is None or end is None:
            fail(f"{path} gives no {name} window")
        if end <= start:
            fail(f"{path}: the {name} window ends at {end} ns, not after its start at {start} ns")
        windows[name] = (start, end)
    return windows


def command_windows(args):
    windows = read_windows(args.source)
    lines = [f"{name}_{edge}_ns {value:.1f}" for name in WINDOW_NAMES
             for edge, value in zip(("start", "end"), windows[name])]
    Path(args.output).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"idle_power: {line}")


def activity_runs(windows):
    """{file stem: (dump start, end)} in ns, two runs a window."""
    runs = {}
    for name, (start, end) in windows.items():
        runs[f"{name}_start"] = (start + EDGE_OFFSET_NS, start + EDGE_OFFSET_NS)
        runs[name] = (start + EDGE_OFFSET_NS, end + EDGE_OFFSET_NS)
    return runs


def command_runs(args):
    for stem, (start, end) in activity_runs(read_windows(args.windows)).items():
        print(f"{stem} {start:.3f} {end:.3f}")


def port_offsets(netlist):
    """Ports of a one-module netlist whose lowest bit is not 0, as {name: lowest bit}."""
    offsets = {}
    for found in PORT_RANGE.finditer(Path(netlist).read_text()):
        lowest = min(int(found.group(1)), int(found.group(2)))
        if lowest:
            offsets[found.group(3)] = lowest
    return offsets


def renumbered(name, offsets):
    found = re.fullmatch(r"(\w+)\\\[(\d+)\\\]", name)
    if found and found.group(1) in offsets:
        return f"{found.group(1)}\\[{int(found.group(2)) + offsets[found.group(1)]}\\]"
    return name


def command_difference(args):
    """Write the activity under a scope between the ends of two runs whose dumps started at the same time.

    The simulator counts every signal as 0 from time 0 until its dump starts, so both files carry the same
    false start. The first run ends where the second one's dump starts, and the difference is exactly the
    window. Signals outside the scope (the wrapper's own settings among them) are left out. The simulator
    numbers the bits of every vector from 0, so the design's ports that start at another bit are renumbered.
    """
    scope = args.scope.split("/")
    offsets = port_offsets(args.netlist)
    count = 0
    duration = None
    open_groups = []
    with open(args.start) as early, open(args.end) as late, open(args.output, "w") as output:
        for number, (before, after) in enumerate(zip(early, late), 1):
            path = [name for kind, name, _ in open_groups if kind == "INSTANCE"]
            inside = path[:len(scope)] == scope
            found_after = NET_LINE.match(after)
            if found_after:
                found_before = NET_LINE.match(before)
                if not found_before or found_before.group(2) != found_after.group(2):
                    fail(f"{args.start} and {args.end} differ in signal at line {number}")
                if not inside:
                    continue
                if duration is None:
                    fail(f"{args.end} gives a signal before its duration")
                values = [int(b) - int(a) for a, b in zip(found_before.groups()[2:], found_after.groups()[2:])]
                if min(values) < 0 or sum(values[:4]) != duration:
                    fail(f"{args.end} line {number}: {found_after.group(2)} does not add up over the window "
                         f"({values})")
                t0, t1, tz, tx, tb, tc = values
                name = found_after.group(2)
                if path == scope:
                    name = renumbered(name, offsets)
                output.write(f"{found_after.group(1)}({name} (T0 {t0}) (T1 {t1}) (TZ {tz}) "
                             f"(TX {tx}) (TB {tb}) (TC {tc}))\n")
                count += 1
                continue
            if before != after and not (DURATION_LINE.match(before.strip()) and DURATION_LINE.match(after.strip())):
                fail(f"{args.start} and {args.end} differ at line {number}")
            words = after.split()
            if words and words[0] == "(INSTANCE" and len(words) == 2:
                path = path + [words[1]]
                written = path[:len(scope)] == scope or scope[:len(path)] == path
                open_groups.append(("INSTANCE", words[1], written))
            elif words == ["(NET"]:
                open_groups.append(("NET", "", inside))
                written = inside
            elif words == [")"] and open_groups:
                written = open_groups.pop()[2]
            elif DURATION_LINE.match(after.strip()):
                duration = int(DURATION_LINE.match(after.strip()).group(1))
                duration -= int(DURATION_LINE.match(before.strip()).group(1))
                if duration <= 0:
                    fail(f"{args.end} does not end after {args.start}")
                after = f"(DURATION {duration})\n"
                written = True
            elif open_groups:
                fail(f"{args.end} line {number}: cannot read '{after.strip()}'")
            else:
                written = True
            if written:
                output.write(after)
        if early.readline() or late.readline():
            fail(f"{args.start} and {args.end} differ in length")
    if count == 0:
        fail(f"{args.end} holds no signal under {args.scope}")
    print(f"idle_power: {args.output}: {count} signals under {args.scope} over {duration / 1000:.1f} ns")


def read_power(path):
    """Group powers in W as {group: (internal, switching, leakage, total)}."""
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in POWER_GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = tuple(float(word) for word in words[1:5])
            except ValueError:
                fail(f"{path}: cannot read the line '{line.strip()}'")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    return groups


def read_instance_power(path):
    total = 0.0
    rows = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"[-+.0-9eE]+", words[3]):
            total += float(words[3])
            rows += 1
    return total, rows


def read_annotation(path):
    """Pin counts by origin of their activity."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif line.startswith("Unannotated"):
            break
    if "saif" not in counts:
        fail(f"{path} gives no annotated pins")
    return counts


def check_runs(args, windows):
    """Every activity run must dump what its window asks, follow the windows run and see no bench error."""
    bench = read_figures(args.bench_log)
    lines = Path(args.bench_log).read_text().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"{args.bench_log}: the workload did not pass on the netlists")
    for stem, (start, end) in activity_runs(windows).items():
        log = Path(args.runs) / f"{stem}.log"
        if not log.exists():
            fail(f"{log} is missing")
        ends = [RUN_END_LINE.match(line) for line in log.read_text().splitlines()]
        ends = [found for found in ends if found]
        if len(ends) != 1:
            fail(f"{log}: the run did not reach the end of its dump")
        if abs(float(ends[0].group(1)) - start) > 1e-6 or abs(float(ends[0].group(2)) - end) > 1e-6:
            fail(f"{log}: the dump ran from {ends[0].group(1)} to {ends[0].group(2)} ns, not {start} to {end} ns")
        if int(ends[0].group(3)) != 0:
            fail(f"{log}: the bench counted {ends[0].group(3)} errors")
        for figure, value in read_figures(log).items():
            if bench.get(figure) != value:
                fail(f"{log}: {figure} {value}, but {bench.get(figure)} in {args.bench_log}")


def command_judge(args):
    windows = read_windows(args.windows)
    check_runs(args, windows)
    reports = Path(args.reports)
    results = {}
    for name in WINDOW_NAMES:
        groups = read_power(reports / f"power_{name}.rpt")
        macros, rows = read_instance_power(reports / f"macros_{name}.rpt")
        if rows != args.macros:
            fail(f"{reports}/macros_{name}.rpt lists {rows} register files, not {args.macros}")
        macro_group = groups["Macro"][3]
        if abs(macro_group - macros) > 1e-3 * max(macro_group, 1e-9):
            fail(f"the {name} window's macro group ({macro_group:.6e} W) is not its register files "
                 f"({macros:.6e} W)")
        counts = read_annotation(reports / f"annotation_{name}.rpt")
        pins = sum(counts.values())
        coverage = counts["saif"] / pins
        cells = sum(groups[group][3] for group in STANDARD_CELL_GROUPS)
        results[name] = {"cells": cells, "clock": groups["Clock"][3], "macros": macro_group,
                         "coverage": coverage, "pins": pins, "annotated": counts["saif"]}

    ratio = results["idle"]["cells"] / results["load"]["cells"]
    lines = []
    for name in WINDOW_NAMES:
        result = results[name]
        start, end = windows[name]
        lines.append(f"{name}: {start:.1f} to {end:.1f} ns, standard cells {result['cells'] * 1e3:.3f} mW "
                     f"(clock network {result['clock'] * 1e3:.3f} mW, other "
                     f"{(result['cells'] - result['clock']) * 1e3:.3f} mW), register files "
                     f"{result['macros'] * 1e3:.3f} mW not counted, activity on {result['annotated']} of "
                     f"{result['pins']} pins ({100 * result['coverage']:.3f}%)")
    lines.append(f"idle/full load {100 * ratio:.2f}% (limit {100 * args.limit:.0f}%)")
    Path(args.output).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"idle_power: {line}")

    failed = False
    for name in WINDOW_NAMES:
        if results[name]["coverage"] < args.min_coverage:
            print(f"idle_power: FAIL: the {name} activity covers {100 * results[name]['coverage']:.2f}% of "
                  f"the pins, below {100 * args.min_coverage:.0f}%")
            failed = True
    if ratio > args.limit:
        print(f"idle_power: FAIL: idle standard-cell power is {100 * ratio:.2f}% of full load, above "
              f"{100 * args.limit:.0f}%")
        failed = True
    if failed:
        sys.exit(1)
    print("idle_power: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="take the windows from a bench log")
    windows.add_argument("source")
    windows.add_argument("output")
    windows.set_defaults(run=command_windows)

    runs = commands.add_parser("runs", help="list the simulation runs that a window file needs")
    runs.add_argument("windows")
    runs.set_defaults(run=command_runs)

    difference = commands.add_parser("difference", help="activity between the ends of two runs")
    difference.add_argument("--scope", required=True, help="instance path of the design in the files")
    difference.add_argument("--netlist", required=True, help="netlist of the design's top module")
    difference.add_argument("start")
    difference.add_argument("end")
    difference.add_argument("output")
    difference.set_defaults(run=command_difference)

    judge = commands.add_parser("judge", help="compare the windows' standard-cell power")
    judge.add_argument("--windows", required=True)
    judge.add_argument("--bench-log", required=True)
    judge.add_argument("--runs", required=True, help="folder of the activity runs' logs")
    judge.add_argument("--reports", required=True, help="folder of the power reports")
    judge.add_argument("--macros", type=int, required=True, help="register files in the design")
    judge.add_argument("--limit", type=float, required=True)
    judge.add_argument("--min-coverage", type=float, required=True)
    judge.add_argument("--output", required=True)
    judge.set_defaults(run=command_judge)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
