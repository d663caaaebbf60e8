#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

NORTH_PORTS = ("req_*", "flush", "flush_done", "idle", "err_*", "cfg_*", "clk", "rst_n", "scan_*")
SOUTH_PORTS = ("wr_*", "rd_*", "rsp_*")
VERTICAL_PIN_LAYERS = {"M3", "M5"}
TOP_LAYER = 6
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 3.0
MAX_CHAIN_LENGTH = 250
PATH_CELLS = ("BUF", "HB", "INV", "CKINV")
ROW_HEIGHT = 0.27
CHECK_GROUPS = ("settings", "utilization", "macros", "pins", "layers", "chains")


def matches(name, patterns):
    base = name.split("[")[0]
    for pattern in patterns:
        if pattern.endswith("*"):
            if base.startswith(pattern[:-1]):
                return True
        elif base == pattern:
            return True
    return False


def layer_level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else 0


def statements(text):
    """Split a DEF section body into statements, each a list of tokens."""
    text = text.replace("(", " ( ").replace(")", " ) ")
    result = []
    for chunk in text.split(";"):
        tokens = chunk.split()
        if tokens:
            result.append(tokens)
    return result


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


class Lef:
    def __init__(self):
        self.size = {}
        self.pins = defaultdict(dict)
        self.block = set()

    def read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.block.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for tokens in statements(section(text, "COMPONENTS")):
            if tokens[0] != "-":
                continue
            name, master = tokens[1], tokens[2]
            location, orient, status = None, "N", "UNPLACED"
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = token
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu)
                    orient = tokens[index + 5]
            self.components[name] = (master, location, orient, status)
        self.pins = {}
        for tokens in statements(section(text, "PINS")):
            if tokens[0] != "-":
                continue
            name = tokens[1]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
            location = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(tokens[index + 2]) / self.dbu, int(tokens[index + 3]) / self.dbu)
            self.pins[name] = (use, layers, location)
        self.nets = {}
        for tokens in statements(section(text, "NETS")):
            if tokens[0] != "-":
                continue
            members = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                members.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[tokens[1]] = members
        self.blockages = []
        for tokens in statements(section(text, "BLOCKAGES")):
            if "PLACEMENT" in tokens and "RECT" in tokens:
                at = tokens.index("RECT")
                values = [int(tokens[at + offset]) / self.dbu for offset in (2, 3, 6, 7)]
                self.blockages.append(tuple(values))
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))


class Checker:
    def __init__(self, design, lef, settings, chain_count):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.chain_count = chain_count
        self.failures = []
        self.notes = []
        self.pin_nets = defaultdict(list)
        for net, members in design.nets.items():
            for instance, pin in members:
                self.pin_nets[(instance, pin)].append(net)

    def fail(self, text):
        self.failures.append(text)

    def core(self):
        if not self.design.rows:
            return self.design.die
        return (min(row[0] for row in self.design.rows), min(row[1] for row in self.design.rows),
                max(row[2] for row in self.design.rows), max(row[1] for row in self.design.rows) + ROW_HEIGHT)

    def macros(self):
        found = {}
        for name, (master, location, orient, status) in self.design.components.items():
            if master in self.lef.block:
                width, height = self.lef.size[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = location if location else (0.0, 0.0)
                found[name] = (master, (x, y, x + width, y + height), orient, status)
        return found

    def check_settings(self):
        top = self.settings.get("max_routing_layer", "")
        if layer_level(top) != TOP_LAYER:
            self.fail(f"settings: max_routing_layer is {top or 'unset'}, the partition routes on M1 to M{TOP_LAYER}")
        grid = self.settings.get("grid_pin_layer", "")
        if layer_level(grid) != TOP_LAYER:
            self.fail(f"settings: grid_pin_layer is {grid or 'unset'}, the supply pins belong on M{TOP_LAYER}")
        length = int(self.settings.get("scan_max_chain_length", "0"))
        if not 0 < length <= MAX_CHAIN_LENGTH:
            self.fail(f"settings: scan_max_chain_length is {length}, at most {MAX_CHAIN_LENGTH} allowed")
        target = 100.0 * float(self.settings.get("target_utilization", "0"))
        if abs(target - UTILIZATION_TARGET) > 0.01:
            self.fail(f"settings: target_utilization is {target:.0f}%, the partitions are sized at {UTILIZATION_TARGET:.0f}%")

    def check_utilization(self):
        """Standard-cell area, taps included, over the core less the macros."""
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        cells = 0.0
        macros = 0.0
        for master, _, _, _ in self.design.components.values():
            if master not in self.lef.size:
                self.fail(f"utilization: no LEF size for {master}")
                return
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = self.lef.size[master]
            if master in self.lef.block:
                macros += width * height
            else:
                cells += width * height
        utilization = 100.0 * cells / (core_area - macros)
        self.notes.append(f"utilization {utilization:.1f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core less {macros:.1f} um2 of macros")
        if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization: {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")

    def check_macros(self):
        halo_x = float(self.settings.get("macro_halo_x", "0"))
        halo_y = float(self.settings.get("macro_halo_y", "0"))
        if halo_x <= 0 or halo_y <= 0:
            self.fail("macros: the settings give no halo")
        core = self.core()
        middle_x = (core[0] + core[2]) / 2
        middle_y = (core[1] + core[3]) / 2
        macros = self.macros()
        if len(macros) != 6:
            self.fail(f"macros: {len(macros)} found, the partition has six")
        names = sorted(macros)
        for position, name in enumerate(names):
            master, box, orient, status = macros[name]
            if status not in ("FIXED", "FIRM"):
                self.fail(f"macros: {name} is {status}, not fixed")
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fail(f"macros: {name} leaves the core")
            for other in names[position + 1:]:
                other_box = macros[other][1]
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    self.fail(f"macros: {name} overlaps {other}")

            # The pins are on the west edge of the unrotated macro and must face the core's middle.
            pins_west = orient in ("N", "FS")
            pins_east = orient in ("FN", "S")
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if not (pins_west and centre_x > middle_x) and not (pins_east and centre_x < middle_x):
                self.fail(f"macros: {name} in orientation {orient} turns its pins away from the logic")
            if "code_lines" in name and centre_y > middle_y:
                self.fail(f"macros: {name} belongs in the southern half")
            if "merge" in name and centre_y < middle_y:
                self.fail(f"macros: {name} belongs in the northern half")

            keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            die = self.design.die
            wanted = (max(keep_out[0], die[0]), max(keep_out[1], die[1]), min(keep_out[2], die[2]), min(keep_out[3], die[3]))
            if not any(block[0] <= wanted[0] + 1e-3 and block[1] <= wanted[1] + 1e-3
                       and block[2] >= wanted[2] - 1e-3 and block[3] >= wanted[3] - 1e-3
                       for block in self.design.blockages):
                self.fail(f"macros: {name} has no placement keep-out over its halo")
            for row_x0, row_y, row_x1 in self.design.rows:
                if row_y < keep_out[3] - 1e-3 and row_y + ROW_HEIGHT > keep_out[1] + 1e-3 \
                        and row_x0 < keep_out[2] - 1e-3 and row_x1 > keep_out[0] + 1e-3:
                    self.fail(f"macros: a row at y = {row_y:.2f} runs into the halo of {name}")
                    break
            for cell, (cell_master, location, _, _) in self.design.components.items():
                if cell_master in self.lef.block or location is None:
                    continue
                width, height = self.lef.size.get(cell_master, (0.0, 0.0))
                if location[0] < keep_out[2] - 1e-3 and location[0] + width > keep_out[0] + 1e-3 \
                        and location[1] < keep_out[3] - 1e-3 and location[1] + height > keep_out[1] + 1e-3:
                    self.fail(f"macros: cell {cell} sits in the halo of {name}")
                    break

    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        for name, (use, layers, location) in sorted(self.design.pins.items()):
            if use in ("POWER", "GROUND"):
                if any(layer_level(layer) != TOP_LAYER for layer in layers):
                    self.fail(f"pins: supply pin {name} is not on M{TOP_LAYER}")
                continue
            if location is None:
                self.fail(f"pins: {name} is not placed")
                continue
            if any(layer_level(layer) > TOP_LAYER for layer in layers):
                self.fail(f"pins: {name} is above M{TOP_LAYER}")
            distances = {"north": y1 - location[1], "south": location[1] - y0,
                         "west": location[0] - x0, "east": x1 - location[0]}
            side = min(distances, key=distances.get)
            if matches(name, NORTH_PORTS):
                wanted = "north"
            elif matches(name, SOUTH_PORTS):
                wanted = "south"
            else:
                self.fail(f"pins: {name} belongs to no interface of the partition")
                continue
            if side != wanted:
                self.fail(f"pins: {name} is on the {side} edge, it belongs on the {wanted} edge")
            elif not set(layers) <= VERTICAL_PIN_LAYERS:
                self.fail(f"pins: {name} is on {' '.join(layers)}, edge pins go on M3 and M5")
            if name == "clk" and abs(location[0] - (x0 + x1) / 2) > 0.1 * (x1 - x0):
                self.fail("pins: clk is not in the middle of the north edge")

    def check_layers(self):
        high = sorted(layer for layer in self.design.wire_layers if layer_level(layer) > TOP_LAYER)
        if high:
            self.fail(f"layers: wires on {' '.join(high)}, above M{TOP_LAYER}")

    def master(self, instance):
        return self.design.components.get(instance, ("", None, "", ""))[0]

    def direction(self, instance, pin):
        return self.lef.pins.get(self.master(instance), {}).get(pin, "INPUT")

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def forward(self, net, seen=None):
        """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        reached = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("PIN", pin))
            elif pin == "SI":
                reached.append((instance, pin))
            elif pin == "A" and self.master(instance).startswith(PATH_CELLS):
                for output in self.pin_nets.get((instance, "Y"), []):
                    reached.extend(self.forward(output, seen))
        return reached

    def clock_root(self, instance):
        nets = self.pin_nets.get((instance, "CLK"), [])
        net = nets[0] if nets else None
        for _ in range(64):
            if net is None:
                return "unclocked"
            source = self.driver(net)
            if source is None:
                return "undriven"
            cell, pin = source
            if cell == "PIN":
                return pin
            master = self.master(cell)
            if master.startswith("ICG"):
                upstream = self.pin_nets.get((cell, "CLK"), [])
            elif master.startswith(PATH_CELLS):
                upstream = self.pin_nets.get((cell, "A"), [])
            else:
                return f"{cell}/{pin}"
            net = upstream[0] if upstream else None
        return "too deep"

    def check_chains(self):
        on_chain = set()
        open_ports = []
        for chain in range(self.chain_count):
            port_in = f"scan_in[{chain}]"
            port_out = f"scan_out[{chain}]"
            nets = self.pin_nets.get(("PIN", port_in), [])
            if not nets:
                open_ports.append(port_in)
                continue
            flops = []
            net = nets[0]
            ended = False
            while len(flops) <= 4 * MAX_CHAIN_LENGTH:
                reached = self.forward(net)
                if ("PIN", port_out) in reached:
                    ended = True
                    break
                inputs = [item for item in reached if item[0] != "PIN"]
                if len(inputs) != 1:
                    self.fail(f"scan: chain {chain} branches or stops after {len(flops)} flops")
                    break
                flop = inputs[0][0]
                if flop in on_chain:
                    self.fail(f"scan: {flop} is on two chains or a loop")
                    break
                flops.append(flop)
                on_chain.add(flop)
                outputs = self.pin_nets.get((flop, "QN"), [])
                if not outputs:
                    self.fail(f"scan: chain {chain} stops at {flop}, whose QN is open")
                    break
                net = outputs[0]
            if not ended:
                continue
            if len(flops) > MAX_CHAIN_LENGTH:
                self.fail(f"scan: chain {chain} holds {len(flops)} flops, over {MAX_CHAIN_LENGTH}")
            clocks = {self.clock_root(flop) for flop in flops}
            if len(clocks) > 1:
                self.fail(f"scan: chain {chain} mixes clocks {' '.join(sorted(clocks))}")
            if flops and re.search(r"sync.*stage1", flops[-1], re.I):
                self.fail(f"scan: chain {chain} ends on the synchronizer stage {flops[-1]}")
        if open_ports:
            self.fail(f"scan: {len(open_ports)} scan inputs start no chain, such as {open_ports[0]}")
        scan_flops = {name for name, (master, _, _, _) in self.design.components.items() if master.startswith("SDF")}
        missing = scan_flops - on_chain
        if missing:
            self.fail(f"scan: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        plain = [name for name, (master, _, _, _) in self.design.components.items() if master.startswith("DFF")]
        if plain:
            self.fail(f"scan: {len(plain)} flops have no scan twin, such as {plain[0]}")
        self.notes.append(f"{len(on_chain)} flops on {self.chain_count} chains")

    def run(self, groups):
        for group in groups:
            getattr(self, f"check_{group}")()
        return not self.failures


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_chain_count(path):
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+CHANNEL_SCAN_CHAINS\s*=\s*(\d+)", handle.read())
    if not found:
        sys.exit(f"CHANNEL_SCAN_CHAINS not found in {path}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="layout settings of the partition")
    parser.add_argument("--package", required=True, help="SystemVerilog package with CHANNEL_SCAN_CHAINS")
    parser.add_argument("--only", action="append", choices=CHECK_GROUPS, help="run these groups of checks alone")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    checker = Checker(Def(args.def_file), lef, read_settings(args.settings), read_chain_count(args.package))
    passed = checker.run(args.only or CHECK_GROUPS)
    for note in checker.notes:
        print(f"note: {note}")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print("floorplan check passed" if passed else f"floorplan check failed: {len(checker.failures)} findings")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
