#!/usr/bin/env python3
"""Check scan chain lists against the specification's limit and a netlist, and write the shift bench's table."""

import argparse
import re
import sys

MAX_CHAIN_LENGTH = 250
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
# The isolation clamps are AND gates. Repair after placement may swap their inputs, so a chain is followed on
# whichever input leads back to a scan input.
CLAMP = re.compile(r"^AND2")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_chain_list(path, offset, instance=""):
    """Chains as {scan port index: [flop names from scan_in to scan_out]}, under INSTANCE/ if given."""
    prefix = f"{instance}/" if instance else ""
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
                chains[current].append(prefix + line.strip().replace("\\", ""))
            elif line.strip():
                sys.exit(f"scan_chains: {path}: a line before the first chain header: {line.strip()}")
    for port, members in chains.items():
        if len(members) != stated[port]:
            sys.exit(f"scan_chains: {path}: chain {port - offset} lists {len(members)} flops, "
                     f"its header says {stated[port]}")
    return chains


def read_scan_table(path):
    """Chains of a hand-off scan table as {port: [flops from scan_in to scan_out]}, with each chain's instance and
    its inversions from scan_in to scan_out."""
    chains = {}
    owners = {}
    inversions = {}
    stated = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                current = int(words[1])
                if current in chains:
                    sys.exit(f"scan_chains: {path}: chain {current} appears twice")
                chains[current] = []
                owners[current] = fields["instance"]
                inversions[current] = int(fields["input_inversions"])
                stated[current] = int(fields["flops"])
                continue
            if current is None or len(words) != 5 or int(words[0]) != len(chains[current]):
                sys.exit(f"scan_chains: {path}: line {number} is no flop of a chain: {line.strip()}")
            chains[current].append(words[1].replace("\\", ""))
            inversions[current] += int(words[3])
    for port, members in chains.items():
        if len(members) != stated[port]:
            sys.exit(f"scan_chains: {path}: chain {port} lists {len(members)} flops, its header says {stated[port]}")
    return chains, owners, inversions


def bus_bits(text):
    """Nets of a port connection, bit 0 first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text.strip("{}").split(",")]
    else:
        parts = [text]
    bits = []
    for part in parts:
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", part)
        span = re.fullmatch(r"(\\\S+\s|\w+)\s*\[(\d+):(\d+)\]", part)
        if constant:
            bits += [f"1'b{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
        elif span:
            high, low = int(span.group(2)), int(span.group(3))
            step = -1 if high >= low else 1
            bits += [f"{clean(span.group(1))}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(clean(part))
    return list(reversed(bits))


class Netlist:
    """Drivers of every net, the cell and pins of each instance, and the bus pins of partition instances."""

    def __init__(self, path, partitions):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        self.module = None
        self.drivers = {}
        self.pins_of = {}
        self.cell_of = {}
        self.buses_of = {}
        self.outputs = set()
        self.widths = {}
        for statement in text.split(";"):
            statement = statement.strip()
            port = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", statement)
            if port:
                direction, name = port.group(1), port.group(4)
                width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
                self.widths[name] = width
                if direction == "output":
                    self.outputs.add(name)
                continue
            assign = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", statement)
            if assign:
                self.drivers[clean(assign.group(1))] = ("assign", clean(assign.group(2)))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if instance and instance.group(1) == "module":
                self.module = clean(instance.group(2))
            if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell, name = instance.group(1), clean(instance.group(2))
            self.cell_of[name] = cell
            if cell in partitions:
                buses = {pin: bus_bits(net)
                         for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)",
                                                    instance.group(3))}
                self.buses_of[name] = buses
                for pin, nets in buses.items():
                    if len(nets) != partitions[cell].widths.get(pin):
                        sys.exit(f"scan_chains: {path}: {name}.{pin} connects {len(nets)} bits, "
                                 f"{cell} has {partitions[cell].widths.get(pin, 'no such port')}")
                    if pin not in partitions[cell].outputs:
                        continue
                    for index, net in enumerate(nets):
                        if net and not net.startswith("1'b"):
                            self.drivers[net] = (name, f"{pin}[{index}]")
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", instance.group(3)):
                if net:
                    pins[pin] = clean(net)
            self.pins_of[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def flops(self, pattern, partitions):
        """Names of the cells that match PATTERN, those inside partition instances included."""
        found = {name for name, cell in self.cell_of.items() if pattern.match(cell)}
        for name in self.buses_of:
            found |= {f"{name}/{inner}" for inner in partitions[self.cell_of[name]].flops(pattern, partitions)}
        return found


def trace_chain(netlist, net, partitions):
    """Walk back from NET to a scan input; return flops in shift order, inversions and the start."""
    flops = []
    inversions = 0
    for _ in range(100000):
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return list(reversed(flops)), inversions, int(start.group(1)), None
        driver = netlist.drivers.get(net)
        if driver is None:
            return list(reversed(flops)), inversions, None, f"net {net} has no driver"
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = netlist.cell_of[name]
        if cell in partitions and pin.startswith("scan_out["):
            inner, inner_inversions, inner_start, broken = trace_chain(partitions[cell], pin, partitions)
            flops += [f"{name}/{flop}" for flop in reversed(inner)]
            inversions += inner_inversions
            if broken:
                return list(reversed(flops)), inversions, None, f"in {name}: {broken}"
            net = netlist.buses_of[name]["scan_in"][inner_start]
        elif cell in partitions:
            return list(reversed(flops)), inversions, None, f"net {net} is driven by {name} ({cell}/{pin})"
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.pins_of[name].get("SI", "")
        elif BUFFER.match(cell):
            net = netlist.pins_of[name].get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pins_of[name].get("A", "")
        elif CLAMP.match(cell):
            tried = [trace_chain(netlist, netlist.pins_of[name].get(side, ""), partitions) for side in ("A", "B")]
            passed = [found for found in tried if not found[3]]
            best = passed[0] if passed else max(tried, key=lambda found: len(found[0]))
            inner, inner_inversions, start, broken = best
            return inner + list(reversed(flops)), inversions + inner_inversions, start, broken
        else:
            return list(reversed(flops)), inversions, None, f"net {net} is driven by {name} ({cell}/{pin})"
        if not net or net.startswith("1'b"):
            return list(reversed(flops)), inversions, None, f"{name} has its input tied or open ({net or 'open'})"
    return list(reversed(flops)), inversions, None, "loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", action="append", default=[], metavar="LIST[@OFFSET[:INSTANCE]]",
                        help="chain list of a flow, its chain 0 on scan port OFFSET (default 0), its flops inside "
                             "INSTANCE if given")
    parser.add_argument("--scan-table", metavar="TABLE",
                        help="hand-off scan table of a level, in place of chain lists; its inversions are checked too")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--netlist", help="netlist whose chains must match the lists")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened partition that --netlist instantiates, traced at each instance")
    parser.add_argument("--table", help="shift bench table: the expected length of each scan port's chain")
    parser.add_argument("--middle", type=int, metavar="PORT", help="print the middle flop of a chain and stop")
    args = parser.parse_args()

    if bool(args.chains) == bool(args.scan_table):
        sys.exit("scan_chains: give either chain lists or a scan table")
    chains = {}
    groups = {}
    table_inversions = {}
    if args.scan_table:
        chains, owners, table_inversions = read_scan_table(args.scan_table)
        for port in sorted(chains):
            groups.setdefault(owners[port], []).append(port)
    for item in args.chains:
        path, _, place = item.partition("@")
        offset, _, instance = place.partition(":")
        listed = read_chain_list(path, int(offset or 0), instance)
        for port, members in listed.items():
            if port in chains:
                sys.exit(f"scan_chains: scan port {port} has two chains")
            chains[port] = members
        groups.setdefault(instance, []).extend(sorted(listed))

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
        partitions = {}
        for item in args.partition:
            module, _, path = item.partition("=")
            partitions[module] = Netlist(path, {})
        netlist = Netlist(args.netlist, partitions)
        scan_flops = netlist.flops(SCAN_FLOP, partitions)
        plain_flops = netlist.flops(PLAIN_FLOP, partitions)
        stitched = set()
        broken_ports = set()
        extra_inversions = 0
        for port in sorted(chains):
            flops, inversions, start, broken = trace_chain(netlist, f"scan_out[{port}]", partitions)
            stitched.update(flops)
            if broken:
                problems.append(f"chain {port} is broken after {len(flops)} flops from scan_out: {broken}")
                broken_ports.add(port)
                continue
            if start != port:
                problems.append(f"chain {port} starts at scan_in[{start}]")
                broken_ports.add(port)
            if flops != chains[port]:
                problems.append(f"chain {port}: netlist has {len(flops)} flops, the list {len(chains[port])}, "
                                f"or another order")
                broken_ports.add(port)
            if (inversions - len(flops)) % 2:
                problems.append(f"chain {port}: {inversions} inversions on {len(flops)} flops")
                broken_ports.add(port)
            if port in table_inversions and table_inversions[port] != inversions:
                problems.append(f"chain {port}: the table gives {table_inversions[port]} inversions, "
                                f"the netlist {inversions}")
                broken_ports.add(port)
            extra_inversions += inversions - len(flops)
        unstitched = scan_flops - stitched
        if unstitched:
            problems.append(f"{len(unstitched)} scan flops are on no chain, such as {sorted(unstitched)[0]}")
        if len(groups) > 1:
            for name, ports in groups.items():
                matched = [port for port in ports if port not in broken_ports]
                print(f"scan_chains: {name or netlist.module}: {len(matched)} of {len(ports)} chains match, "
                      f"{sum(len(chains[port]) for port in matched)} flops")
        print(f"scan_chains: {args.netlist}: {len(stitched)} of {len(scan_flops)} scan flops traced, "
              f"{extra_inversions} inversions besides the flops, {len(plain_flops)} flops without scan")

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
