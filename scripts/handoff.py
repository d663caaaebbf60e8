#!/usr/bin/env python3
"""Check every hand-off view and write the manifest of the hand-off folder."""

import argparse
import datetime
import hashlib
import mmap
import os
import re
import subprocess
import sys


def read_text(path, limit=None):
    with open(path, errors="replace") as handle:
        return handle.read(limit) if limit else handle.read()


def count_lines(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as handle:
        return sum(1 for line in handle if expression.match(line))


# Checks by kind of view: each returns a short description, or raises ValueError

def check_gds(path, design, partition):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            raise ValueError("no GDS header record")
        # STRNAME records (type 0x06, ASCII data 0x06) give the names of the structures.
        names = {match.group(1).rstrip(b"\0").decode()
                 for match in re.finditer(rb"\x06\x06([A-Za-z0-9_$]+\x00?)", data)}
    missing = [name for name in (design, partition) if name and name not in names]
    if missing:
        raise ValueError(f"no structure {', '.join(missing)}")
    return f"{len(names)} structures" + (f", {partition} among them" if partition else "")


def check_lef(path, design, partition):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)", text, re.MULTILINE)
    if not macro or macro.group(1) != design:
        raise ValueError(f"no MACRO {design}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.MULTILINE)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.MULTILINE | re.DOTALL)
    supplies = {}
    for name, body in pins:
        use = re.search(r"USE (POWER|GROUND)", body)
        if use:
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            if not layers:
                raise ValueError(f"supply pin {name} has no shapes")
            supplies[name] = layers
    if not supplies:
        raise ValueError("no supply pins")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        raise ValueError("no obstructions")
    blocked = [layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if re.match(r"M\d", layer)]
    supply_text = ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in sorted(supplies.items()))
    return (f"{size.group(1)} x {size.group(2)} um, {len(pins) - len(supplies)} signal pins, supply pins "
            f"{supply_text}, obstructions on {blocked[0]} to {blocked[-1]}")


def check_liberty(path, design, partition):
    text = read_text(path)
    library = re.search(r'^library \("?([^")]+)"?\)', text, re.MULTILINE)
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.MULTILINE)
    if not library or cells != [design]:
        raise ValueError(f"expected one cell {design}, found {cells}")
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.MULTILINE))
    supply_pins = re.findall(r'^\s*pg_pin\s*\("?([^")]+)"?\)', text, re.MULTILINE)
    arcs = len(re.findall(r"^\s*timing\s*\(\)", text, re.MULTILINE))
    voltage = re.search(r"nom_voltage\s*:\s*([^;]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*([^;]+);", text)
    if not voltage or not temperature:
        raise ValueError("no nominal voltage or temperature")
    return (f"library {library.group(1)} at {voltage.group(1)} V {temperature.group(1)} C, {pins} pins, {arcs} arcs, "
            f"supply pins {', '.join(supply_pins)}")


def check_spef(path, design, partition):
    head = read_text(path, 4000)
    if not head.startswith("*SPEF"):
        raise ValueError("no *SPEF header")
    named = re.search(r'^\*DESIGN "(\S+)"', head, re.MULTILINE)
    if not named or named.group(1) != design:
        raise ValueError(f"*DESIGN is not {design}")
    units = [re.search(rf"^\*{unit}_UNIT (.+)$", head, re.MULTILINE) for unit in ("T", "C", "R")]
    nets = count_lines(path, r"\*D_NET ")
    if not nets:
        raise ValueError("no nets")
    return f"{nets} nets, units {', '.join(unit.group(1).strip() for unit in units if unit)}"


def check_netlist(path, design, partition):
    text = read_text(path)
    modules = re.findall(r"^module (\S+)", text, re.MULTILINE)
    if modules != [design]:
        raise ValueError(f"expected one module {design}, found {modules}")
    instances = len(re.findall(r"^ \S+ \S+ *\(", text, re.MULTILINE))
    supply_ports = re.findall(r"^ inout (\w+);", text, re.MULTILINE)
    supply_pins = len(re.findall(r"\.VDD\(", text))
    if path.endswith(".pg.v"):
        if not supply_ports or not supply_pins:
            raise ValueError("no supply ports or pins")
        return f"{instances} instances, supply ports {', '.join(supply_ports)}, {supply_pins} VDD pins connected"
    if supply_ports or supply_pins:
        raise ValueError("supply ports or pins in the netlist without them")
    return f"{instances} instances, no supply pins"


def check_sdc(path, design, partition):
    text = read_text(path)
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.MULTILINE)
    if not clocks:
        raise ValueError("no clocks")
    if not re.search(rf"^current_design {design}$", text, re.MULTILINE):
        raise ValueError(f"not for {design}")
    cases = len(re.findall(r"^set_case_analysis", text, re.MULTILINE))
    delays = len(re.findall(r"^set_(input|output)_delay", text, re.MULTILINE))
    return f"clocks {', '.join(clocks)}, {delays} port delays, {cases} case settings"


def check_scan_table(path, design, partition):
    chains = flops = 0
    owners = set()
    supplies = set()
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain \d+ instance (\S+) supply (\S+) clock \S+ flops (\d+)", line)
            if header:
                chains += 1
                flops += int(header.group(3))
                owners.add(header.group(1))
                supplies.add(header.group(2))
    if not chains:
        raise ValueError("no chains")
    return f"{chains} chains, {flops} flops, {len(owners)} instances, supplies {', '.join(sorted(supplies))}"


def check_upf(path, design, partition):
    domains = re.findall(r"^create_power_domain (\S+)", read_text(path), re.MULTILINE)
    if not domains:
        raise ValueError("no power domains")
    return f"domains {', '.join(domains)}"


def check_def(path, design, partition):
    named = re.search(r"^DESIGN (\S+) ;", read_text(path, 4000), re.MULTILINE)
    if not named or named.group(1) != design:
        raise ValueError(f"DESIGN is not {design}")
    return "DEF"


def check_database(path, design, partition):
    return "database"


CHECKS = [(".scan_chains.txt", check_scan_table), (".gds", check_gds), (".lef", check_lef), (".lib", check_liberty),
          (".spef", check_spef), (".v", check_netlist), (".sdc", check_sdc), (".upf", check_upf),
          (".def", check_def), (".odb", check_database)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def layout_run(folder):
    """The final stage of a level: its input stamp and the first generated-by line of its log."""
    stamp = read_text(os.path.join(folder, "inputs.sha256")).split()[0]
    maker = "unknown"
    with open(os.path.join(folder, "finish.log"), errors="replace") as handle:
        for line in handle:
            if line.startswith("generated-by:"):
                maker = line.split(":", 1)[1].strip()
                break
    return f"{folder} inputs {stamp[:16]}, {maker}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--manifest", help="manifest to write once every view passes")
    parser.add_argument("--partition", default="ecc_channel", help="module of the hardened partition")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="final folder of a level's layout run")
    parser.add_argument("views", nargs="+", metavar="VIEW=ORIGIN",
                        help="view under the root, with the file or script it came from")
    args = parser.parse_args()

    problems = []
    rows = []
    for item in args.views:
        view, _, origin = item.partition("=")
        path = os.path.join(args.root, view)
        design = view.split("/")[0]
        if not os.path.isfile(path):
            problems.append(f"{view} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{view} is empty")
            continue
        check = next(function for suffix, function in CHECKS if view.endswith(suffix))
        partition = args.partition if design != args.partition else ""
        try:
            found = check(path, design, partition)
        except (ValueError, OSError, UnicodeDecodeError) as error:
            problems.append(f"{view}: {error}")
            continue
        print(f"handoff: {view:40s} {size:>11d}  {found}")
        rows.append((view, size, origin))

    for problem in problems:
        print(f"handoff: FAIL {problem}")
    if problems:
        sys.exit(1)

    if args.manifest:
        dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
        runs = [(level, layout_run(folder)) for level, _, folder in (item.partition("=") for item in args.layout)]
        with open(args.manifest + ".part", "w") as handle:
            handle.write("# Hand-off views, written by scripts/handoff.py\n")
            handle.write(f"commit {git('describe', '--always', '--dirty')} {git('rev-parse', 'HEAD')}"
                         f"{' dirty' if dirty else ''}\n")
            handle.write(f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%dT%H:%M:%SZ}\n")
            for level, run in runs:
                handle.write(f"run {level} {run}\n")
            handle.write("# file, bytes, sha256, origin\n")
            for view, size, origin in rows:
                handle.write(f"{view}\t{size}\t{sha256(os.path.join(args.root, view))}\t{origin}\n")
        os.replace(args.manifest + ".part", args.manifest)
        print(f"handoff: {len(rows)} views, manifest {args.manifest}")


if __name__ == "__main__":
    main()
