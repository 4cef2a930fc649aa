#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

TRELLIS = "/usr/local/share/trellis/database/ECP5"
CLASSES = ("same-clock", "gearbox", "io-sdr", "io-ddr", "derived-clock")
REQUIRED = ("same-clock", "gearbox", "io-sdr", "io-ddr")

# ASSUMED PRIMARY NETWORK SKEW
# Neither the Trellis timing database nor nextpnr gives delays for the primary clock network, whose arcs
# the SDF carries as zero. Two sinks of one global clock are taken to differ by at most this much (ps),
# by the last branch of the routed tree that they share. These figures are assumptions, not data.
SKEW_BUDGET = {"tile": 0, "row": 50, "quadrant": 150, "device": 300}

# nextpnr builds its routing delays from the database figures times 1.1, the least ones too, so the earliest
# routing delays of the SDF are divided by this again before they are used.
ROUTE_MARGIN = 1.1

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK"}
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "DCSC": ("CLK0", "DCSOUT"),
    "CLKDIVF": ("CLKI", "CDIVX"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "ECLKBRIDGECS": ("CLK0", "ECSOUT"),
}
IO_CELLS = {"IOLOGIC", "SIOLOGIC"}
PAD_SIDE = {"DI", "INDD", "PADDI", "IOLDO", "IOLTO"}

# Database modes behind each IOLOGIC configuration that nextpnr writes
IO_MODES = {
    "IREG_OREG": ("IREG", "OREG", "TSREG"),
    "IDDRX1_ODDRX1": ("IDDRX1F", "ODDRX1F"),
    "IDDRXN/IDDRX2": ("IDDRX2F",),
    "ODDRXN/ODDRX2": ("ODDRX2F",),
}
IO_CLASS = {"IREG_OREG": "io-sdr", "IDDRX1_ODDRX1": "io-ddr", "IDDRXN/IDDRX2": "gearbox", "ODDRXN/ODDRX2": "gearbox"}


class CheckError(Exception):
    pass


# SDF
def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(token):
    cut = len(token)
    while cut > 0:
        cut = token.rfind("/", 0, cut)
        if cut < 0:
            break
        slashes = len(token[:cut]) - len(token[:cut].rstrip("\\"))
        if slashes % 2 == 0:
            return unescape(token[:cut]), unescape(token[cut + 1:])
    raise CheckError("no pin in SDF name %r" % token)


TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_LINES = [
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("header", re.compile(r"\(DIVIDER /\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]+)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?(.*)\)$")),
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) %s %s\)$" % (TRIPLE, TRIPLE))),
    ("iopath", re.compile(r"\(IOPATH (\S+) (\S+) %s %s\)$" % (TRIPLE, TRIPLE))),
    ("setuphold", re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) %s %s\)$"
                             % (TRIPLE, TRIPLE))),
    ("close", re.compile(r"\)$")),
]


def read_sdf(path):
    arcs = {}
    paths = collections.defaultdict(dict)
    holds = collections.defaultdict(dict)
    types = {}
    depth = 0
    cell = cell_type = None
    closed = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if closed:
                raise CheckError("%s:%d: text after the end of the delay file" % (path, number))
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line[:120]))
            values = [int(value) for value in match.groups()[-6:]] if kind in ("interconnect", "iopath") else None
            if kind == "open":
                depth += 1
            elif kind == "close":
                depth -= 1
                if depth == 0:
                    closed = True
                if depth < 0:
                    raise CheckError("%s:%d: unbalanced parenthesis" % (path, number))
            elif kind == "timescale" and match.group(1) != "1ps":
                raise CheckError("%s:%d: timescale %s, expected 1ps" % (path, number, match.group(1)))
            elif kind == "celltype":
                cell_type = match.group(1)
            elif kind == "instance":
                if cell_type is None:
                    raise CheckError("%s:%d: instance before its cell type" % (path, number))
                cell = unescape(match.group(1).strip())
                types[cell] = cell_type
            elif kind == "interconnect":
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                arcs[sink] = (source, int(min(values[0], values[3]) / ROUTE_MARGIN), max(values[2], values[5]))
            elif kind == "iopath":
                paths[cell][(match.group(1), match.group(2))] = (min(values[0], values[3]), max(values[2], values[5]))
            elif kind == "setuphold":
                data, clock = match.group(1), match.group(3)
                hold = int(match.groups()[-1])
                key = (data, clock)
                holds[cell][key] = max(hold, holds[cell].get(key, hold))
    if not closed:
        raise CheckError("%s: the delay file ends before its last parenthesis closes (truncated?)" % path)
    return arcs, paths, holds, types


def check_same_run(netlist, arcs, types):
    missing = set(netlist.cells) ^ set(cell for cell in types if cell)
    if missing:
        raise CheckError("the SDF and the routed netlist differ in %d cells (%s), not one run?"
                         % (len(missing), sorted(missing)[0]))
    for bit, users in netlist.users.items():
        for pin in users:
            if pin not in arcs and not netlist.constant(bit):
                raise CheckError("no routed delay in the SDF from net %s to %s.%s" % ((netlist.name.get(bit),) + pin))


# ROUTED NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError("%s: expected one module, found %d" % (path, len(modules)))
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.driver = {}
        self.users = collections.defaultdict(list)
        self.routing = {}
        self.name = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if cell["port_directions"][port] == "output":
                    self.driver[bits[0]] = (cell_name, port)
                else:
                    self.users[bits[0]].append((cell_name, port))
        for net_name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, int):
                    continue
                if bit not in self.name or net.get("hide_name") == 0:
                    self.name[bit] = net_name
                if net.get("attributes", {}).get("ROUTING"):
                    self.routing[bit] = net["attributes"]["ROUTING"]

    def net(self, pin):
        bits = self.cells[pin[0]]["connections"].get(pin[1], [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def constant(self, bit):
        source = self.driver.get(bit)
        return source is None or source[0] in ("$PACKER_GND", "$PACKER_VCC")

    def location(self, cell):
        bel = self.cells[cell]["attributes"].get("NEXTPNR_BEL")
        if not bel:
            raise CheckError("cell %s is not placed" % cell)
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        return int(match.group(1)), int(match.group(2))

    def io_mode(self, cell):
        parameters = self.cells[cell]["parameters"]
        mode = parameters.get("MODE", "")
        if mode in ("IDDRXN", "ODDRXN"):
            mode += "/" + parameters.get(mode + ".MODE", "")
        if mode not in IO_MODES:
            raise CheckError("I/O cell %s has mode %r, which this check does not know" % (cell, mode))
        return mode


# CLOCK TREE
class ClockTree:
    def __init__(self, netlist, arcs, paths, device):
        self.netlist = netlist
        self.arcs = arcs
        self.paths = paths
        with open(os.path.join(TRELLIS, device, "globals.json")) as handle:
            tree = json.load(handle)
        self.quadrants = tree["quadrants"]
        self.taps = tree["taps"]
        self.width = max(box["x1"] for box in self.quadrants.values())
        self.height = max(box["y1"] for box in self.quadrants.values())
        self.memo = {}
        self.tree = {}
        self.rows = {}

    def arrival(self, pin):
        """Root, earliest and latest arrival (ps), clock nets and delay arcs from the root to the pin."""
        if pin in self.memo:
            return self.memo[pin]
        if pin not in self.arcs:
            raise CheckError("no routed delay for clock pin %s.%s in the SDF" % pin)
        source, early, late = self.arcs[pin]
        cell_type = self.netlist.cells[source[0]]["type"]
        through = None
        if cell_type in CLOCK_BUFFERS and source[1] == CLOCK_BUFFERS[cell_type][1]:
            through = (source[0], CLOCK_BUFFERS[cell_type][0])
        elif cell_type == "TRELLIS_COMB":
            inputs = [(source[0], port) for port in "ABCD"
                      if self.netlist.net((source[0], port)) is not None
                      and not self.netlist.constant(self.netlist.net((source[0], port)))]
            if len(inputs) != 1:
                raise CheckError("clock of %s.%s passes logic with %d inputs" % (pin + (len(inputs),)))
            through = inputs[0]
        if through is None:
            result = (source, early, late, [self.netlist.net(pin)], [(pin, early, late)])
        else:
            cell_early, cell_late = self.paths.get(source[0], {}).get((through[1], source[1]), (0, 0))
            root, upstream_early, upstream_late, nets, chain = self.arrival(through)
            result = (root, upstream_early + cell_early + early, upstream_late + cell_late + late,
                      nets + [self.netlist.net(pin)],
                      chain + [(source, cell_early, cell_late), (pin, early, late)])
        self.memo[pin] = result
        return result

    def common_credit(self, launch, capture):
        """Spread of the clock arcs that launch and capture share, which cannot be early and late at once."""
        credit = 0
        for first, second in zip(self.arrival(launch)[4], self.arrival(capture)[4]):
            if first != second:
                break
            credit += first[2] - first[1]
        return credit

    def row_wires(self, bit, y):
        if bit not in self.rows:
            rows = collections.defaultdict(list)
            for wire in self.tree[bit]:
                match = re.match(r"X\d+/Y(\d+)/[GLR]_HPBX", wire)
                if match:
                    rows[int(match.group(1))].append(wire)
            self.rows[bit] = rows
        return self.rows[bit][y]

    def address(self, pin):
        """Branch of the routed primary network that feeds the pin, or None for a clock in fabric routing."""
        bit = self.netlist.net(pin)
        routing = self.netlist.routing.get(bit, "")
        if "G_HPBX" not in routing:
            return None
        if bit not in self.tree:
            triples = routing.split(";")
            self.tree[bit] = dict(zip(triples[0::3], triples[1::3]))
        wires = self.tree[bit]
        x, y = self.netlist.location(pin[0])

        # I/O cells and block RAMs take their clock from a tile beside them, which the routing names.
        cell = self.netlist.cells[pin[0]]
        if cell["type"] in IO_CELLS or cell["type"] == "DP16KD":
            site = cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)[1]
            if cell["type"] == "DP16KD":
                wire = "X%d/Y%d/J%s_EBR" % (x, y, pin[1])
            else:
                wire = "X%d/Y%d/J%s%s_%s" % (x, y, pin[1], site[-1], cell["type"])
            for _ in range(4):
                match = re.match(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->", wires.get(wire, ""))
                if not match or "G_HPBX" in wire:
                    break
                x, y = int(match.group(1)) + int(match.group(3)), int(match.group(2)) + int(match.group(4))
                wire = "X%d/Y%d/%s" % (x, y, match.group(5))
            if "G_HPBX" not in wire:
                raise CheckError("clock pin %s.%s: no path to a row branch in the routing" % pin)
        quadrant = next(name for name, box in self.quadrants.items()
                        if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"])
        for tap, span in self.taps.items():
            for side in "LR":
                if span[side.lower() + "x0"] <= x <= span[side.lower() + "x1"]:
                    break
            else:
                continue
            break
        else:
            raise CheckError("column %d of %s.%s has no clock tap" % ((x,) + pin))

        # The sink tile and the row branch that feeds it must both be in the routing of the net.
        for tile, kind in ((x, "G"), (tap[1:], side)):
            if not any(name.startswith("X%s/Y%d/%s_HPBX" % (tile, y, kind)) for name in self.row_wires(bit, y)):
                raise CheckError("clock pin %s.%s: tile X%d/Y%d or its branch %s %s is not in the routing of %s"
                                 % (pin + (x, y, tap, side, self.netlist.name.get(bit))))
        return (quadrant, tap, side, y, x)


def skew_level(launch, capture):
    if launch is None or capture is None:
        return "tile" if launch is None and capture is None else "device"
    if launch == capture:
        return "tile"
    if launch[:4] == capture[:4]:
        return "row"
    if launch[0] == capture[0]:
        return "quadrant"
    return "device"


# DATABASE FIGURES FOR I/O CELLS
def io_figures(grade):
    with open(os.path.join(TRELLIS, "timing", "speed_%s" % grade, "cells.json")) as handle:
        cells = json.load(handle)
    hold = collections.defaultdict(int)
    clock_to_out = {}
    for key, entries in cells.items():
        if not key.startswith("IOLOGIC:MODE="):
            continue
        mode = key.split("=", 1)[1]
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str) and entry["clock"][1] == "CLK":
                hold[(mode, entry["pin"])] = max(hold[(mode, entry["pin"])], entry["hold"][2])
            elif entry["type"] == "IOPath" and entry["from_pin"] == "CLK":
                clock_to_out[(mode, entry["to_pin"])] = min(entry["rising"][0], entry["falling"][0])
    return hold, clock_to_out


# HOLD ANALYSIS
def prune(entries):
    """Drop launches that arrive later than another launch of the same clock by more than any skew."""
    if not entries or len(entries) < 2:
        return entries
    earliest = {}
    for (net, _), (value, _, _) in entries.items():
        earliest[net] = min(value, earliest.get(net, value))
    widest = max(SKEW_BUDGET.values())
    for key in [key for key, entry in entries.items() if entry[0] > earliest[key[0]] + widest]:
        del entries[key]
    return entries


def analyse(directory, seed, classes, grade, device):
    routed = os.path.join(directory, "routed-%s.json" % seed)
    delays = os.path.join(directory, "top-%s.sdf" % seed)
    report = os.path.join(directory, "report-%s.json" % seed)
    for path in (routed, delays, report):
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)
    with open(report) as handle:
        constrained = sorted(json.load(handle).get("fmax", {}))
    if not constrained:
        raise CheckError("%s has no clock section" % report)

    arcs, paths, holds, types = read_sdf(delays)
    netlist = Netlist(routed)
    check_same_run(netlist, arcs, types)
    tree = ClockTree(netlist, arcs, paths, device)
    io_hold, io_clock_to_out = io_figures(grade)

    clock_pins = collections.defaultdict(set)
    for cell, checks in holds.items():
        clock_pins[cell] |= {clock for (_, clock) in checks}
    for cell, cell_paths in paths.items():
        clock_pins[cell] |= {source for (source, _) in cell_paths if source in CLOCK_PINS}

    def figures(modes, pin, table, pick, sdf_value):
        values = [table[(mode, pin)] for mode in modes if (mode, pin) in table]
        return pick(values + [sdf_value])

    # TIMING GRAPH
    index = {}

    def node(pin):
        if pin not in index:
            index[pin] = len(index)
        return index[pin]

    graph = collections.defaultdict(list)
    fanin = collections.Counter()
    launches = []
    for cell, cell_paths in paths.items():
        cell_type = types[cell]
        if cell_type in CLOCK_BUFFERS:
            continue
        clocks = clock_pins[cell]
        modes = IO_MODES[netlist.io_mode(cell)] if cell_type in IO_CELLS else ()
        for (source, target), (early, _) in cell_paths.items():
            if netlist.net((cell, target)) is None or target in PAD_SIDE:
                continue
            if source in clocks:
                if modes:
                    early = figures(modes, target, io_clock_to_out, min, early)
                launches.append(((cell, source), (cell, target), early))
            elif netlist.net((cell, source)) is not None:
                graph[node((cell, source))].append((node((cell, target)), early))
                fanin[node((cell, target))] += 1
    for sink, (source, early, _) in arcs.items():
        if sink[1] in clock_pins[sink[0]] or netlist.constant(netlist.net(sink) or -1):
            continue
        graph[node(source)].append((node(sink), early))
        fanin[node(sink)] += 1

    # EARLIEST ARRIVALS
    # Kept per launch clock net and per branch of its tree, because the skew budget depends on the branch.
    arrivals = collections.defaultdict(dict)
    for clock_pin, output, early in launches:
        root, clock_early, _, nets, _ = tree.arrival(clock_pin)
        key = (nets[-1], tree.address(clock_pin))
        entry = arrivals[node(output)].get(key)
        value = clock_early + early
        if entry is None or value < entry[0]:
            arrivals[node(output)][key] = (value, clock_pin, root)
    order = [pin for pin in range(len(index)) if fanin[pin] == 0]
    visited = 0
    while order:
        current = order.pop()
        visited += 1
        here = prune(arrivals.get(current))
        for target, delay in graph.get(current, ()):
            if here:
                there = arrivals[target]
                for key, (value, launch, root) in here.items():
                    entry = there.get(key)
                    if entry is None or value + delay < entry[0]:
                        there[key] = (value + delay, launch, root)
            fanin[target] -= 1
            if fanin[target] == 0:
                order.append(target)
    if visited != len(index):
        raise CheckError("combinational loop: %d pins never reached" % (len(index) - visited))

    # ENDPOINTS
    worst = {name: None for name in classes}
    counts = collections.Counter()
    per_clock = {}
    untimed = 0
    pad_inputs = 0
    timed_clocks = set()
    endpoints = collections.defaultdict(set)
    for cell, checks in holds.items():
        cell_type = types[cell]
        mode = netlist.io_mode(cell) if cell_type in IO_CELLS else None
        for (data, clock), hold in checks.items():
            data_bit = netlist.net((cell, data))
            if data in PAD_SIDE and mode:
                pad_inputs += 1
                continue
            if data_bit is None or netlist.constant(data_bit) or (cell, data) not in index:
                continue
            if netlist.net((cell, clock)) is None:
                continue
            if mode:
                hold = figures(IO_MODES[mode], data, io_hold, max, hold)
            root, _, capture_late, nets, _ = tree.arrival((cell, clock))
            capture_address = tree.address((cell, clock))
            for (launch_net, launch_address), (value, launch, launch_root) in arrivals.get(index[(cell, data)], {}).items():
                if launch_root != root:
                    untimed += 1
                    continue
                launch_mode = netlist.io_mode(launch[0]) if types[launch[0]] in IO_CELLS else None
                if mode or launch_mode:
                    path_class = IO_CLASS[mode or launch_mode]
                elif launch_net == nets[-1]:
                    path_class = "same-clock"
                else:
                    path_class = "derived-clock"
                if launch_net == nets[-1]:
                    level = skew_level(launch_address, capture_address)
                else:
                    level = "device" if launch_address or capture_address else "tile"
                slack = value - capture_late - hold - SKEW_BUDGET[level] + tree.common_credit(launch, (cell, clock))
                counts[path_class] += 1
                endpoints[cell_type].add((cell, data))
                timed_clocks.update((launch_net, nets[-1]))
                clock_name = netlist.name.get(nets[-1], "?")
                row = (slack, clock_name, launch[0], "%s.%s" % (cell, data), level)
                if worst.get(path_class) is None or slack < worst[path_class][0]:
                    worst[path_class] = row
                if path_class == "same-clock" and (clock_name not in per_clock or slack < per_clock[clock_name][0]):
                    per_clock[clock_name] = row

    # Clocks that reach registers but time no path, such as one that only drives a clock pin
    idle = collections.Counter()
    for cell, pins in clock_pins.items():
        for pin in pins:
            if types[cell] not in CLOCK_BUFFERS and (cell, pin) in arcs:
                bit = tree.arrival((cell, pin))[3][-1]
                if bit not in timed_clocks:
                    idle[netlist.name.get(bit, "?")] += 1

    gearbox = gearbox_topology(netlist, tree, types) if "gearbox" in classes else []
    endpoints = {cell_type: len(pins) for cell_type, pins in endpoints.items()}
    timed_names = {netlist.name.get(bit) for bit in timed_clocks}
    missing_clocks = [clock for clock in constrained if clock not in timed_names]
    return worst, counts, per_clock, untimed, pad_inputs, gearbox, missing_clocks, idle, endpoints


def pll_phase(netlist, output):
    """Phase of a PLL output in VCO cycles, from its divider and coarse and fine phase settings."""
    parameters = netlist.cells[output[0]]["parameters"]
    value = {name: int(parameters.get("%s_%s" % (output[1], name), "0"), 2) for name in ("DIV", "CPHASE", "FPHASE")}
    return value["CPHASE"] - (value["DIV"] - 1) + value["FPHASE"] / 8


def gearbox_topology(netlist, tree, types):
    """Each x2 cell must take its word clock from the CLKDIVF of its own edge clock."""
    rows = []
    for cell, cell_type in types.items():
        if cell_type not in IO_CELLS or not netlist.io_mode(cell).endswith("X2"):
            continue
        edge_root, edge_early, edge_late, edge_nets, _ = tree.arrival((cell, "ECLK"))
        word_root, word_early, word_late, word_nets, _ = tree.arrival((cell, "CLK"))
        dividers = [netlist.driver.get(bit) for bit in word_nets]
        divider = next((source for source in dividers if source and types[source[0]] == "CLKDIVF"), None)
        constant = all(netlist.constant(netlist.net((cell, "TXDATA%d" % lane)))
                       for lane in range(4) if netlist.net((cell, "TXDATA%d" % lane)) is not None)
        if divider and netlist.net((divider[0], "CLKI")) in edge_nets:
            verdict = "word clock from the divider of its edge clock"
        elif divider and edge_root[0] == word_root[0] and constant:
            offset = pll_phase(netlist, edge_root) - pll_phase(netlist, word_root)
            verdict = "constant data, edge clock %s VCO cycles after the word clock's source" % offset
        else:
            verdict = None
        rows.append((cell, netlist.name.get(edge_nets[-1]), netlist.name.get(word_nets[-1]),
                     word_early - edge_late, word_late - edge_early, verdict))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold slack of a routed ECP5 design from nextpnr's SDF")
    parser.add_argument("directory")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--classes", default=",".join(REQUIRED),
                        help="path classes that must be found, comma separated (%s)" % ", ".join(CLASSES))
    parser.add_argument("--grade", default="8")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--skew", default="%(row)d,%(quadrant)d,%(device)d" % SKEW_BUDGET,
                        help="assumed primary network skew in ps for sinks that share a row branch, a quadrant, "
                             "or nothing (default %(default)s)")
    arguments = parser.parse_args()
    skew = arguments.skew.split(",")
    if len(skew) != 3 or not all(value.isdigit() for value in skew):
        parser.error("--skew takes three whole numbers of ps")
    SKEW_BUDGET.update(zip(("row", "quadrant", "device"), (int(value) for value in skew)))
    classes = arguments.classes.split(",")
    for name in classes:
        if name not in CLASSES:
            parser.error("unknown class %s" % name)

    failed = False
    for seed in arguments.seeds:
        print("seed %s" % seed)
        try:
            worst, counts, per_clock, untimed, pad_inputs, gearbox, missing_clocks, idle, endpoints = analyse(
                arguments.directory, seed, classes, arguments.grade, arguments.device)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print("  ERROR: %s" % error)
            failed = True
            continue

        # RESULTS
        for name, row in worst.items():
            if row is None:
                print("  %-13s  no paths found  FAIL" % name)
                failed = True
                continue
            slack, clock, launch, capture, level = row
            verdict = "ok" if slack >= 0 else "FAIL"
            failed |= slack < 0
            print("  %-13s %8.3f ns  %7d checks  %-4s  %s: %s -> %s (skew %s)"
                  % (name, slack / 1000, counts[name], verdict, clock, launch, capture, level))
        for clock, row in sorted(per_clock.items()):
            print("    same-clock %-30s %8.3f ns  %s -> %s (skew %s)" % (clock, row[0] / 1000, row[2], row[3], row[4]))
        for clock in missing_clocks:
            print("  FAIL: clock %s of the report has no timed register path" % clock)
            failed = True
        for cell, edge, word, early, late, verdict in gearbox:
            failed |= verdict is None
            print("    gearbox %-28s ECLK %s, SCLK %s, SCLK-ECLK %.3f to %.3f ns in the SDF, %s"
                  % (cell, edge, word, early / 1000, late / 1000, verdict or "FAIL: unknown clock topology"))
        print("  timed endpoints: %s" % ", ".join("%s %d" % item for item in sorted(endpoints.items())))
        for clock, sinks in sorted(idle.items()):
            print("  clock %s reaches %d clock pins and times no register path" % (clock, sinks))
        print("  %d launch-capture pairs between unrelated clock roots are not hold paths" % untimed)
        print("  %d I/O register inputs from pins belong to the interface budgets" % pad_inputs)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
