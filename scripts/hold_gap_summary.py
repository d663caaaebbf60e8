#!/usr/bin/env python3
"""Per-class summary of the hold-slack gap between two extractions, from hold_extraction_gap.tcl tables.

Usage: hold_gap_summary.py --netlist final.v [--limit 60] [--margin 10] TABLE...
"""

import argparse
import csv
import math
import re
import statistics
import sys

CLASSES_PARTITION = ["reg to reg", "scan hop", "input port to reg", "register file", "reg to output port"]
CLASSES_TOP = ["reg_clk domain", "clamp or isolation", "into partition", "out of partition",
               "channel output port", "other output port", "scan hop", "input port to reg", "reg to reg"]


def macro_instances(netlist):
    with open(netlist) as text:
        found = re.findall(r"^\s*fakeregfile_\w+\s+(\\?\S+)", text.read(), re.MULTILINE)
    return {name.lstrip("\\") for name in found}


def is_port(pin):
    return "/" not in pin


def classify(row, macros, top):
    endpoint = row["endpoint"]
    startpoint = row["startpoint"]
    end_instance = endpoint.rsplit("/", 1)[0]
    start_instance = startpoint.rsplit("/", 1)[0]
    if top:
        if "reg_clk" in (row["launch_clock"], row["capture_clock"]):
            return "reg_clk domain"
        if row["through_clamp"] == "1" or "iso_en" in startpoint:
            return "clamp or isolation"
        if endpoint.startswith("u_channel_"):
            return "into partition"
        if startpoint.startswith("u_channel_"):
            return "out of partition"
        if is_port(endpoint):
            return "channel output port" if re.match(r"ch\d+_", endpoint) else "other output port"
    else:
        if end_instance in macros or start_instance in macros:
            return "register file"
        if is_port(endpoint):
            return "reg to output port"
    if endpoint.endswith("/SI"):
        return "scan hop"
    if is_port(startpoint):
        return "input port to reg"
    return "reg to reg"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def summarize(table, macros, limit, margin):
    with open(table) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    top = any(row["endpoint"].startswith("u_channel_") or row["through_clamp"] == "1" for row in rows)
    gaps = {}
    padded = {}
    for row in rows:
        if not row["slack_signoff"] or not row["slack_flow"]:
            continue
        signoff = float(row["slack_signoff"])
        flow = float(row["slack_flow"])
        if min(signoff, flow) >= limit:
            continue
        name = classify(row, macros, top)
        gaps.setdefault(name, []).append(signoff - flow)
        if abs(flow - margin) <= 2:
            padded.setdefault(name, []).append(signoff - flow)
    print(f"\n{table}")
    print("| class | endpoints | mean | min | 1st pct | max | padded | worst padded |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    for name in (CLASSES_TOP if top else CLASSES_PARTITION):
        values = gaps.get(name, [])
        if not values:
            print(f"| {name} | 0 | | | | | | |")
            continue
        held = padded.get(name, [])
        worst_padded = f"{min(held):.2f}" if held else ""
        print(f"| {name} | {len(values)} | {statistics.mean(values):.2f} | {min(values):.2f} | "
              f"{percentile(values, 0.01):.2f} | {max(values):.2f} | {len(held)} | {worst_padded} |")
    everything = [value for values in gaps.values() for value in values]
    if everything:
        print(f"| all | {len(everything)} | {statistics.mean(everything):.2f} | {min(everything):.2f} | "
              f"{percentile(everything, 0.01):.2f} | {max(everything):.2f} | "
              f"{sum(len(values) for values in padded.values())} | |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=60.0, help="endpoints under this slack (ps) in either")
    parser.add_argument("--margin", type=float, default=10.0, help="slack (ps) that hold repair aims at")
    parser.add_argument("tables", nargs="+")
    options = parser.parse_args()
    macros = macro_instances(options.netlist)
    for table in options.tables:
        summarize(table, macros, options.limit, options.margin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
