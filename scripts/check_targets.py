#!/usr/bin/env python3
"""Hold the routed chip to the targets that the sign-off command does not measure."""

import argparse
import re
import sys

IR_LIMIT_PCT = 3.0
IR_LOAD_FACTOR = 1.25
SLVT_LIMIT_PCT = 32.0
# The target is the placed figure, before the tree and hold repair, which the outline is sized on. It is held to
# one point, because the outline moves in steps of 0.7% of the core.
UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
PARTITIONS = 8
SWITCHED = {4, 5, 6, 7}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    sys.exit(f"check_targets: {text}")


def read_report(path):
    import json
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def ir_drops(report, path):
    """Static drop in percent of the supply for each net, from the ir check's items."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            fail(f"{path}: unparsed drop item {item}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        fail(f"{path}: the ir check has no drop items")
    return drops


def def_cells(path):
    """Component masters and placements of a DEF, and its units."""
    components = {}
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not components:
        fail(f"{path}: no units or no placed components")
    return components, units


def vt_counts(components):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master, _, _ in components.values():
        if NOT_LOGIC.match(master) or "_ASAP7_" not in master:
            continue
        suffix = master.rsplit("_", 1)[-1]
        counts[{"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(suffix, "RVT")] += 1
    return counts


def lef_width(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        fail(f"{path} has no size for {macro}")
    return float(match.group(1))


def metric(path, name):
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.partition(" ")
                if key == name:
                    return float(value)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--placed-metrics", required=True)
    parser.add_argument("--routed-metrics", required=True)
    parser.add_argument("--only", default="ir,slvt,channels,utilization")
    args = parser.parse_args()
    wanted = set(args.only.split(","))
    results = []

    # Static IR at 1.25 times peak load
    # The drop is linear in the load current, so each net's figure is scaled. The chip's drop on a net is the
    # top grid's to the partition pins plus the partition's own behind them.
    if "ir" in wanted:
        top = ir_drops(read_report(args.top_report), args.top_report)
        partition = ir_drops(read_report(args.partition_report), args.partition_report)
        for net, inner in (("VDD_AO", "VDD"), ("VDD_SW", "VDD"), ("VSS", "VSS")):
            if net not in top or inner not in partition:
                fail(f"no drop for {net} at the top or {inner} in the partition")
            total = IR_LOAD_FACTOR * (top[net] + partition[inner])
            results.append((f"static_ir_1p25/{net}", total <= IR_LIMIT_PCT,
                            f"{total:.3f}% at 1.25x load ({top[net]:.3f}% top + {partition[inner]:.3f}% partition, "
                            f"at most {IR_LIMIT_PCT}%)"))

    # SLVT share of the chip's cells
    if "slvt" in wanted:
        top_cells, _ = def_cells(args.top_def)
        partition_cells, _ = def_cells(args.partition_def)
        top_vt = vt_counts(top_cells)
        partition_vt = vt_counts(partition_cells)
        total = sum(top_vt.values()) + PARTITIONS * sum(partition_vt.values())
        slvt = top_vt["SLVT"] + PARTITIONS * partition_vt["SLVT"]
        share = 100.0 * slvt / total
        results.append(("slvt_share", share <= SLVT_LIMIT_PCT,
                        f"{share:.1f}% of {total} cells (top {100.0 * top_vt['SLVT'] / sum(top_vt.values()):.1f}%, "
                        f"partition {100.0 * partition_vt['SLVT'] / sum(partition_vt.values()):.1f}%; at most "
                        f"{SLVT_LIMIT_PCT}%)"))

    # Channels between the partitions
    if "channels" in wanted:
        top_cells, units = def_cells(args.top_def)
        width = lef_width(args.partition_lef, "ecc_channel")
        lefts = sorted(x / units for master, x, _ in top_cells.values() if master == "ecc_channel")
        if len(lefts) != PARTITIONS:
            fail(f"{args.top_def} places {len(lefts)} partitions, expected {PARTITIONS}")
        channels = [right - left - width for left, right in zip(lefts, lefts[1:])]
        widest = max(channels)
        results.append(("channel_width", widest <= CHANNEL_LIMIT_UM and min(channels) > 0,
                        f"{min(channels):.3f} to {widest:.3f} um between partitions (at most {CHANNEL_LIMIT_UM} um)"))

    # Partition utilization
    if "utilization" in wanted:
        placed = metric(args.placed_metrics, "utilization_pct")
        routed = metric(args.routed_metrics, "utilization_pct")
        results.append(("partition_utilization", abs(placed - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT,
                        f"{placed:.1f}% placed (target {UTILIZATION_TARGET_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%), "
                        f"{routed:.1f}% routed"))

    for name, passed, text in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {text}")
    if not results:
        fail(f"nothing checked for --only {args.only}")
    if not all(passed for _, passed, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
