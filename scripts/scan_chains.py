#!/usr/bin/env python3
"""Check scan chain lists against the specification's limit and a netlist, and write the shift bench's table."""

import argparse
import re
import sys

MAX_CHAIN_LENGTH = 250
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_chain_list(path, offset):
    """Chains as {scan port index: [flop names from scan_in to scan_out]}."""
    chains = {}
    stated = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if header:
                current = offset + int(header.group(1))
                chains[current] = []
                stated[current] = int(header.group(3))
            elif line.strip() and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
    for port, members in chains.items():
        if len(members) != stated[port]:
            sys.exit(f"scan_chains: {path}: chain {port - offset} lists {len(members)} flops, "
                     f"its header says {stated[port]}")
    return chains


def read_netlist(path):
    """Drivers of every net, the scan flops and the pins of each instance."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    drivers = {}
    pins_of = {}
    cell_of = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", statement)
        if assign:
            drivers[clean(assign.group(1))] = ("assign", clean(assign.group(2)))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name = instance.group(1), clean(instance.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", instance.group(3)):
            if net:
                pins[pin] = clean(net)
        cell_of[name] = cell
        pins_of[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers, pins_of, cell_of


def trace_chain(port, drivers, pins_of, cell_of):
    """Walk back from scan_out[port] to a scan input; return flops in shift order, inversions and the start."""
    flops = []
    inversions = 0
    net = f"scan_out[{port}]"
    for _ in range(100000):
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return list(reversed(flops)), inversions, int(start.group(1)), None
        driver = drivers.get(net)
        if driver is None:
            return list(reversed(flops)), inversions, None, f"net {net} has no driver"
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = cell_of[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins_of[name].get("SI", "")
        elif BUFFER.match(cell):
            net = pins_of[name].get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins_of[name].get("A", "")
        else:
            return list(reversed(flops)), inversions, None, f"net {net} is driven by {name} ({cell}/{pin})"
        if not net or net.startswith("1'b"):
            return list(reversed(flops)), inversions, None, f"{name} has its input tied or open ({net or 'open'})"
    return list(reversed(flops)), inversions, None, "loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", action="append", required=True, metavar="LIST[@OFFSET]",
                        help="chain list of a flow, its chain 0 on scan port OFFSET (default 0)")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--netlist", help="netlist whose chains must match the lists")
    parser.add_argument("--table", help="shift bench table: the expected length of each scan port's chain")
    parser.add_argument("--middle", type=int, metavar="PORT", help="print the middle flop of a chain and stop")
    args = parser.parse_args()

    chains = {}
    for item in args.chains:
        path, _, offset = item.partition("@")
        for port, members in read_chain_list(path, int(offset or 0)).items():
            if port in chains:
                sys.exit(f"scan_chains: scan port {port} has two chains")
            chains[port] = members

    if args.middle is not None:
        members = chains.get(args.middle, [])
        if not members:
            sys.exit(f"scan_chains: no chain on scan port {args.middle}")
        print(members[len(members) // 2])
        return

    problems = []
    for port in sorted(chains):
        if port >= args.ports:
            problems.append(f"chain on scan port {port}, beyond the {args.ports} ports")
        if len(chains[port]) > MAX_CHAIN_LENGTH:
            problems.append(f"chain {port}: {len(chains[port])} flops, over {MAX_CHAIN_LENGTH}")
    lengths = [len(chains[port]) for port in sorted(chains)]
    print(f"scan_chains: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")

    if args.netlist:
        drivers, pins_of, cell_of = read_netlist(args.netlist)
        scan_flops = {name for name, cell in cell_of.items() if SCAN_FLOP.match(cell)}
        stitched = set()
        extra_inversions = 0
        for port in sorted(chains):
            flops, inversions, start, broken = trace_chain(port, drivers, pins_of, cell_of)
            stitched.update(flops)
            if broken:
                problems.append(f"chain {port} is broken after {len(flops)} flops from scan_out: {broken}")
                continue
            if start != port:
                problems.append(f"chain {port} starts at scan_in[{start}]")
            if flops != chains[port]:
                problems.append(f"chain {port}: netlist has {len(flops)} flops, the list {len(chains[port])}, "
                                f"or another order")
            if (inversions - len(flops)) % 2:
                problems.append(f"chain {port}: {inversions} inversions on {len(flops)} flops")
            extra_inversions += inversions - len(flops)
        unstitched = scan_flops - stitched
        if unstitched:
            problems.append(f"{len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")
        print(f"scan_chains: {args.netlist}: {len(stitched)} of {len(scan_flops)} scan flops traced, "
              f"{extra_inversions} inversions besides the flops")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"// generated by scripts/scan_chains.py: chain length of each scan port\n")
            for port in range(args.ports):
                handle.write(f"{len(chains.get(port, [])):04x}\n")

    for problem in problems:
        print(f"scan_chains: FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
