#!/usr/bin/env python3
"""Copy a netlist for four-state simulation with the kit's cell models, and plant a fault if asked."""

import argparse
import re
import sys

# The kit ships behavioural models for the RVT cells only, and the other flavours have the same functions.
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


def find_instance(text, name):
    """Return the span of the connection list of instance NAME, between its opening parenthesis and ';'."""
    pattern = re.compile(r"(?:^|\s)\\?" + re.escape(name) + r"\s+\(", re.MULTILINE)
    found = pattern.search(text)
    if not found:
        sys.exit(f"sim_netlist: instance {name} is not in the netlist")
    start = found.end() - 1
    end = text.index(";", start)
    return start, end


def tie_pin(text, target):
    instance, _, rest = target.rpartition("/")
    pin, _, value = rest.partition("=")
    if not instance or value not in ("0", "1"):
        sys.exit(f"sim_netlist: --tie takes INSTANCE/PIN=0 or 1, not {target}")
    start, end = find_instance(text, instance)
    connections = text[start:end]
    pin_pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    found = pin_pattern.search(connections)
    if not found:
        sys.exit(f"sim_netlist: {instance} has no pin {pin}")
    print(f"sim_netlist: {instance}/{pin} was {found.group(1).strip()}, now tied to {value}")
    connections = connections[:found.start()] + f".{pin}(1'b{value})" + connections[found.end():]
    return text[:start] + connections + text[end:]


def wrap_instance(text, target):
    instance, _, module = target.partition("=")
    found = re.fullmatch(r"(\w+)\((\w+)=(\w+)\)", module)
    if found:
        module = f"{found.group(1)} #(.{found.group(2)}({found.group(3)}))"
    pattern = re.compile(r"^(\s*)\S+(\s+\\?" + re.escape(instance) + r"\s*\()", re.MULTILINE)
    text, count = pattern.subn(lambda found: found.group(1) + module + found.group(2), text, count=1)
    if count != 1:
        sys.exit(f"sim_netlist: instance {instance} is not in the netlist")
    return text


def rename_module(text, name):
    text, count = re.subn(r"^module\s+(?:\\\S+|\w+)", f"module {name}", text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit("sim_netlist: the netlist has no module")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE/PIN=VALUE",
                        help="disconnect a pin and tie it to a constant")
    parser.add_argument("--wrap", action="append", default=[], metavar="INSTANCE=MODULE[(PARAMETER=VALUE)]",
                        help="instantiate another module in place of the instance's own")
    parser.add_argument("--module", help="rename the netlist's module, so that a faulty copy can sit beside it")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text, count = THRESHOLD_SUFFIX.subn("_ASAP7_75t_R", text)
    print(f"sim_netlist: {count} LVT and SLVT cells mapped onto RVT models")
    for target in args.tie:
        text = tie_pin(text, target)
    for target in args.wrap:
        text = wrap_instance(text, target)
    if args.module:
        text = rename_module(text, args.module)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
