#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import defaultdict

# CLOCKS
# Every clock root of the design with its frequency in MHz. A root that is missing here fails the run.
REFERENCE_MHZ = 25.0
CLOCKS = {
    ("clocks.pll_a", "CLKOP"): ("core_clk", 75.0),
    ("clocks.pll_a", "CLKOS"): ("mem_clk", 100.0),
    ("clocks.pll_a", "CLKOS2"): ("sdram_clk_shifted", 100.0),
    ("clocks.pll_b", "CLKOP"): ("mdm_tx_bit_clk", 125.0),
    ("clocks.pll_b", "CLKOS"): ("mdm_tx_forward_clk", 125.0),
    ("clocks.pll_b", "CLKOS2"): ("eth_tx_clk", 125.0),
    ("clocks.tx_divider", "CDIVX"): ("mdm_tx_word_clk", 62.5),
    ("clocks.rx_divider", "CDIVX"): ("mdm_rx_word_clk", 62.5),
    ("pin", "eth0_rxc"): ("eth0_rx_clk", 125.0),
    ("pin", "eth1_rxc"): ("eth1_rx_clk", 125.0),
    ("pin", "mdm_rx_clk"): ("mdm_rx_bit_clk", 125.0),
}

# SYNCHRONIZERS
# First stages of the synchronizers, by the name of the flip-flop or of its output net.
FIRST_STAGES = [
    ("gray", re.compile(r"^(?P<instance>.+)\.(?P<bus>rd_pointer_sync|wr_pointer_sync|taken_pointer_sync|committed_sync|done_sync)\.stage\[")),
    ("handshake", re.compile(r"^(?P<instance>.+)\.(?P<bus>wr_handshake_sync|rd_handshake_sync)\.stage\[")),
    ("toggle", re.compile(r"^(?P<instance>.+)\.toggle_sync_chain\.stage\[")),
    ("level", re.compile(r"^(?P<instance>.+)\.stage\[")),
    ("level", re.compile(r"^(?P<instance>.+\.(good_sync|toggle_sync|lock_a_sync|lock_b_sync))(\[|_TRELLIS|$)")),
]

# Gray counters that each pointer synchronizer may take, within the same FIFO. The top bit of a
# Gray count equals the top bit of its binary count, and synthesis may keep one flip-flop for both,
# so one bit of a bus may come from the binary counter.
GRAY_SOURCES = {
    "rd_pointer_sync": ("rd_gray", ("rd_pointer", "read_pointer")),
    "wr_pointer_sync": ("wr_gray", ("wr_pointer",)),
    "taken_pointer_sync": ("taken_gray", ("taken_pointer",)),
    "committed_sync": ("committed_gray", ("committed_frames",)),
    "done_sync": ("done_gray", ("done_frames",)),
}

# Data captured under a handshake, with the destination cycles for which it is held.
# map_copy loads in the cycle after the request toggle leaves its two-flop synchronizer, and
# map_snapshot changes only after the acknowledge has come back, so the snapshot is stable for
# at least two rx_clk cycles before it is taken.
HELD_DATA = [
    (re.compile(r"^(?P<instance>.+)\.map_copy"), "{instance}.map_snapshot", 2,
     "map_snapshot under the map request toggle"),
]

# A word written to a distributed FIFO is read no sooner than three read cycles later: two for the
# Gray pointer synchronizer and one for its registered decode.
DISTRIBUTED_STORAGE = re.compile(r"^(?P<instance>.+)\.distributed\.memory\.")
DISTRIBUTED_CYCLES = 3
BLOCK_STORAGE = re.compile(r"^(?P<instance>.+?)\.(block\.)?memory\.")

RESET_CHAIN = re.compile(r"^(?P<instance>.+)\.chain(\[|_TRELLIS|$)")

# Edge clock start: the controls stay put for a step of at least eight core_clk cycles.
EDGE_CONTROLS = [
    (re.compile(r"^clocks\.(?P<side>tx|rx)_(bit|forward)_sync$"), "STOP"),
    (re.compile(r"^clocks\.(?P<side>tx|rx)_divider$"), "RST"),
    (re.compile(r"^mdm_(?P<side>tx|rx)_(lane\[\d+\]|clk)\$tr_io\$IOL$"), "LSR"),
]
EDGE_STEP_CYCLES = 8

COMB_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW", "DELAYG", "DELAYF"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI"}
KNOWN_TYPES = COMB_TYPES | set(CLOCK_BUFFERS) | {
    "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "CLKDIVF"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parameter_int(value):
    if isinstance(value, int):
        return value
    text = value.strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    return int(text)


# SDF
def tokens(text, path):
    position = 0
    pattern = re.compile(r'\s*(?:(\()|(\))|("(?:[^"\\]|\\.)*")|((?:[^\s()"\\]|\\.)+))')
    line = 1
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: unparsed SDF text {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            yield "("
        elif match.group(2):
            yield ")"
        elif match.group(3):
            yield match.group(3)[1:-1]
        else:
            yield match.group(4)


def parse_sexp(text, path):
    stack = [[]]
    for token in tokens(text, path):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise CheckError(f"{path}: unbalanced parentheses or trailing text")
    return stack[0][0]


def triple(item, path):
    if not isinstance(item, list) or len(item) != 1 or not re.fullmatch(r"-?\d+(\.\d+)?:-?\d+(\.\d+)?:-?\d+(\.\d+)?", item[0]):
        raise CheckError(f"{path}: unparsed delay {item!r}")
    return max(float(value) for value in item[0].split(":")) / 1000.0


def split_pin(text, path):
    text = unescape(text)
    if "/" not in text:
        raise CheckError(f"{path}: unparsed pin {text!r}")
    cell, pin = text.rsplit("/", 1)
    return cell, pin


def read_sdf(path):
    tree = parse_sexp(open(path).read(), path)
    if not tree or tree[0] != "DELAYFILE":
        raise CheckError(f"{path}: not an SDF delay file")
    timescale = None
    iopath, interconnect, setup = {}, {}, {}
    for item in tree[1:]:
        if not isinstance(item, list) or not item:
            raise CheckError(f"{path}: unparsed item {item!r}")
        key = item[0]
        if key in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "DIVIDER", "DATE", "VERSION", "VOLTAGE",
                   "PROCESS", "TEMPERATURE"):
            continue
        if key == "TIMESCALE":
            timescale = "".join(item[1:])
            if timescale != "1ps":
                raise CheckError(f"{path}: timescale {timescale}, expected 1ps")
            continue
        if key != "CELL":
            raise CheckError(f"{path}: unparsed item {key}")
        instance = None
        for part in item[1:]:
            if not isinstance(part, list) or not part:
                raise CheckError(f"{path}: unparsed cell item {part!r}")
            if part[0] == "CELLTYPE":
                continue
            if part[0] == "INSTANCE":
                instance = unescape(part[1]) if len(part) > 1 else ""
                continue
            if part[0] == "DELAY":
                for block in part[1:]:
                    if block[0] not in ("ABSOLUTE", "INCREMENT"):
                        raise CheckError(f"{path}: unparsed delay block {block[0]}")
                    for arc in block[1:]:
                        if arc[0] == "IOPATH":
                            value = max(triple(arc[3], path), triple(arc[4], path) if len(arc) > 4 else 0.0)
                            iopath[(instance, arc[1], arc[2])] = value
                        elif arc[0] == "INTERCONNECT":
                            value = max(triple(arc[3], path), triple(arc[4], path) if len(arc) > 4 else 0.0)
                            interconnect[split_pin(arc[1], path) + split_pin(arc[2], path)] = value
                        else:
                            raise CheckError(f"{path}: unparsed delay arc {arc[0]}")
                continue
            if part[0] == "TIMINGCHECK":
                for check in part[1:]:
                    if check[0] in ("SETUPHOLD", "SETUP", "HOLD", "RECOVERY", "REMOVAL", "RECREM"):
                        pin = check[1][1] if isinstance(check[1], list) else check[1]
                        values = [triple(value, path) for value in check[3:]]
                        setup[(instance, pin)] = max([setup.get((instance, pin), 0.0)] + values)
                    elif check[0] in ("WIDTH", "PERIOD"):
                        continue
                    else:
                        raise CheckError(f"{path}: unparsed timing check {check[0]}")
                continue
            raise CheckError(f"{path}: unparsed cell item {part[0]}")
    if timescale is None:
        raise CheckError(f"{path}: no TIMESCALE")
    return iopath, interconnect, setup


# NETLIST
class Design:
    def __init__(self, path):
        data = json.load(open(path))
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") or name == "top"]
        if len(modules) != 1 and not tops:
            raise CheckError(f"{path}: no top module")
        module = modules[tops[0]] if tops else next(iter(modules.values()))
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = defaultdict(list)
        self.net_name = {}
        for name, port in module.get("ports", {}).items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.driver[bit] = ("$port", name)
        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN_TYPES:
                raise CheckError(f"{path}: cell {name} of unknown type {cell['type']}")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.clock_cache = {}
        self.domain_cache = {}
        self.source_cache = {}

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def kind(self, cell):
        if cell == "$port":
            return "$port"
        info = self.cells[cell]
        if info["type"] == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM":
            return "DPRAM"
        return info["type"]

    # In the 36-bit mode port A writes both data buses and port B reads both.
    def wide(self, cell):
        parameters = self.cells[cell]["parameters"]
        return any(parameter_int(parameters.get(f"DATA_WIDTH_{port}", "18")) == 36 for port in "AB")

    # Clock root of a clock pin, through the clock buffers.
    def clock(self, cell, pin):
        bit = self.net(cell, pin)
        if bit is None:
            return None
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        root = bit
        while True:
            driver = self.driver.get(root)
            if driver is None:
                raise CheckError(f"clock of {cell}/{pin} has no driver")
            driver_cell, driver_pin = driver
            if driver_cell == "$port":
                key = ("pin", driver_pin)
                break
            driver_type = self.cells[driver_cell]["type"]
            if driver_type in CLOCK_BUFFERS:
                root = self.net(driver_cell, CLOCK_BUFFERS[driver_type])
                continue
            if driver_type == "TRELLIS_IO":
                key = ("pin", re.sub(r"\$tr_io$", "", driver_cell))
            elif driver_type in ("EHXPLLL", "CLKDIVF"):
                key = (driver_cell, driver_pin)
            else:
                raise CheckError(f"clock of {cell}/{pin} comes from {driver_cell}/{driver_pin} ({driver_type})")
            break
        if key not in CLOCKS:
            raise CheckError(f"clock root {key[0]}/{key[1]} of {cell}/{pin} is not in the clock table")
        self.clock_cache[bit] = CLOCKS[key][0]
        return self.clock_cache[bit]

    # Pins of a cell: the clock pin that samples each input and launches each output.
    def sampling_clock(self, cell, pin):
        info = self.cells[cell]
        kind = self.kind(cell)
        if kind == "TRELLIS_FF":
            if pin in ("DI", "M", "CE"):
                return "CLK"
            if pin == "LSR" and info["parameters"].get("SRMODE") != "ASYNC":
                return "CLK"
            return None
        if kind == "DPRAM":
            if pin in ("WD", "WRE") or pin.startswith("WAD"):
                return "WCK"
            return None
        if kind == "DP16KD":
            match = re.fullmatch(r"(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*", pin)
            if match and match.group(1) == "DI" and self.wide(cell):
                return "CLKA"
            return f"CLK{match.group(2)}" if match else None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if re.fullmatch(r"(TXDATA|TSDATA)\d+|CE", pin):
                return "CLK"
            if pin == "LSR" and info["parameters"].get("SRMODE") != "ASYNC":
                return "CLK"
            return None
        return None

    # Inputs that sample nothing: clocks, combinational inputs and pad data.
    def passive_pins(self, cell):
        kind = self.kind(cell)
        info = self.cells[cell]
        inputs = {p for p, d in info["port_directions"].items() if d != "output"}
        if kind in COMB_TYPES or kind == "TRELLIS_IO":
            return inputs
        clocks = {p for p in inputs if re.fullmatch(r"CLK[AB]?|WCK|ECLK|ECLKI|CLKI|CLKFB", p)}
        if kind == "DPRAM":
            return clocks | {"A", "B", "C", "D"}
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return clocks | {"PADDI", "DI"}
        return clocks

    def asynchronous_pin(self, cell, pin):
        info = self.cells[cell]
        kind = self.kind(cell)
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            return pin == "LSR" and info["parameters"].get("SRMODE") == "ASYNC"
        return (kind, pin) in (("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST"))

    def launch_clock(self, cell, pin):
        kind = self.kind(cell)
        if kind == "TRELLIS_FF" and pin == "Q":
            return "CLK"
        if kind == "DPRAM" and pin == "F":
            return "WCK"
        if kind == "DP16KD":
            match = re.fullmatch(r"DO([AB])\d+", pin)
            if match and self.wide(cell):
                return "CLKB"
            return f"CLK{match.group(1)}" if match else None
        if kind in ("IOLOGIC", "SIOLOGIC") and re.fullmatch(r"RXDATA\d+|INFF", pin):
            return "CLK"
        return None

    def comb_inputs(self, cell, pin):
        kind = self.kind(cell)
        info = self.cells[cell]
        if kind == "DPRAM":
            return [p for p in ("A", "B", "C", "D") if self.net(cell, p) is not None] if pin == "F" else []
        if kind in COMB_TYPES:
            return [p for p, d in info["port_directions"].items()
                    if d == "input" and self.net(cell, p) is not None]
        if kind in ("IOLOGIC", "SIOLOGIC") and pin == "INDD":
            return [p for p in ("PADDI", "DI") if self.net(cell, p) is not None]
        return []

    # Source label of a driver: its clock, or the pin or lock it comes from.
    def driver_label(self, cell, pin):
        if cell == "$port":
            return f"pin {pin}"
        kind = self.kind(cell)
        clock_pin = self.launch_clock(cell, pin)
        if clock_pin:
            return self.clock(cell, clock_pin)
        if kind == "TRELLIS_IO":
            return "pin " + re.sub(r"\$tr_io$", "", cell)
        if kind == "EHXPLLL" and pin == "LOCK":
            return f"lock {cell}"
        if kind in CLOCK_BUFFERS or kind in ("EHXPLLL", "CLKDIVF"):
            return f"clock net {cell}/{pin}"
        return None

    def domains(self, bit):
        if bit is None:
            return frozenset()
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.domain_cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.domain_cache[current] = frozenset()
                stack.pop()
                continue
            cell, pin = driver
            label = self.driver_label(cell, pin)
            inputs = [] if cell == "$port" else [self.net(cell, p) for p in self.comb_inputs(cell, pin)]
            if label is None and not inputs and self.kind(cell) not in COMB_TYPES:
                raise CheckError(f"output {cell}/{pin} ({self.kind(cell)}) feeds logic but its timing is not understood")
            pending = [b for b in inputs if b not in self.domain_cache]
            if pending:
                self.domain_cache.setdefault(("visiting", current), True)
                for b in pending:
                    if ("visiting", b) in self.domain_cache:
                        raise CheckError(f"combinational loop through net {self.net_name.get(b, b)}")
                stack.extend(pending)
                continue
            result = set([label] if label else [])
            for b in inputs:
                result |= self.domain_cache[b]
            self.domain_cache.pop(("visiting", current), None)
            self.domain_cache[current] = frozenset(result)
            stack.pop()
        return self.domain_cache[bit]

    # Every launching element (cell, pin) in the cone of a net.
    def sources(self, bit):
        if bit is None:
            return frozenset()
        if bit in self.source_cache:
            return self.source_cache[bit]
        driver = self.driver.get(bit)
        result = set()
        if driver is not None:
            cell, pin = driver
            if self.driver_label(cell, pin):
                result.add(driver)
            if cell != "$port":
                for p in self.comb_inputs(cell, pin):
                    result |= self.sources(self.net(cell, p))
        self.source_cache[bit] = frozenset(result)
        return self.source_cache[bit]

    def names(self, cell, pin="Q"):
        names = [cell]
        bit = self.net(cell, pin) if cell in self.cells else None
        if bit is not None and bit in self.net_name:
            names.append(self.net_name[bit])
        return names


class Timing:
    def __init__(self, design, sdf_path):
        self.design = design
        self.iopath, self.interconnect, self.setup = read_sdf(sdf_path)
        self.arrival_cache = {}

    def wire(self, driver, cell, pin):
        if driver[0] == "$port":
            return 0.0
        key = (driver[0], driver[1], cell, pin)
        if key not in self.interconnect:
            raise CheckError(f"SDF has no interconnect from {driver[0]}/{driver[1]} to {cell}/{pin}")
        return self.interconnect[key]

    def launch(self, cell, pin):
        design = self.design
        if cell == "$port" or design.kind(cell) in ("TRELLIS_IO", "EHXPLLL"):
            return 0.0
        clock_pin = design.launch_clock(cell, pin)
        # The SDF has no write-clock arc for LUT RAM, so a path through its storage counts from F.
        if design.kind(cell) == "DPRAM":
            return 0.0
        key = (cell, clock_pin, pin)
        if key not in self.iopath:
            raise CheckError(f"SDF has no clock-to-output delay {clock_pin} to {pin} for {cell}")
        return self.iopath[key]

    # Latest arrival at a net's driver output from each source, for sources of the chosen labels.
    def arrivals(self, bit, labels):
        key = (bit, labels)
        if key in self.arrival_cache:
            return self.arrival_cache[key]
        design = self.design
        result = {}
        driver = design.driver.get(bit)
        if driver is not None and design.domains(bit) & labels:
            cell, pin = driver
            if design.driver_label(cell, pin) in labels:
                result[driver] = self.launch(cell, pin)
            if cell != "$port":
                for input_pin in design.comb_inputs(cell, pin):
                    input_bit = design.net(cell, input_pin)
                    upstream = self.arrivals(input_bit, labels)
                    if not upstream:
                        continue
                    arc = (cell, input_pin, pin)
                    if arc not in self.iopath:
                        raise CheckError(f"SDF has no delay {input_pin} to {pin} for {cell}")
                    step = self.wire(design.driver[input_bit], cell, input_pin) + self.iopath[arc]
                    for source, time in upstream.items():
                        result[source] = max(result.get(source, 0.0), time + step)
        self.arrival_cache[key] = result
        return result

    # Path delay from each source to a cell's input pin, with the pin's setup time.
    def to_pin(self, cell, pin, labels):
        design = self.design
        bit = design.net(cell, pin)
        upstream = self.arrivals(bit, frozenset(labels))
        if not upstream:
            return {}
        tail = self.wire(design.driver[bit], cell, pin) + self.setup.get((cell, pin), 0.0)
        return {source: time + tail for source, time in upstream.items()}


# CHECK
def pll_frequency(cell):
    parameters = cell["parameters"]

    def value(name, default):
        return parameter_int(parameters[name]) if name in parameters else default

    feedback = parameters.get("FEEDBK_PATH", "CLKOP").strip()
    feedback_divider = value(f"{feedback}_DIV", 1) if feedback.startswith("CLKO") else 1
    vco = REFERENCE_MHZ / value("CLKI_DIV", 1) * value("CLKFB_DIV", 1) * feedback_divider
    return {output: vco / value(f"{output}_DIV", 1) for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}


def period(clock):
    for name, mhz in CLOCKS.values():
        if name == clock:
            return 1000.0 / mhz
    raise CheckError(f"no frequency for clock {clock}")


def register(name):
    name = re.sub(r"\$tr_io(\$IOL)?$", "", name)
    name = re.sub(r"(_TRELLIS_FF_Q(_\d+)?|_TRELLIS_FF_DI)$", "", name)
    name = re.sub(r"\.\d+\.\d+(\$DPRAM_COMB\d)?$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def listed(names):
    names = sorted(names)
    return ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")


def match_first(names, patterns):
    for kind, pattern in patterns:
        for name in names:
            match = pattern.match(name)
            if match:
                return kind, match
    return None, None


def analyse(directory, seed):
    json_path = os.path.join(directory, f"routed-{seed}.json")
    sdf_path = os.path.join(directory, f"top-{seed}.sdf")
    for path in (json_path, sdf_path):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    design = Design(json_path)
    timing = Timing(design, sdf_path)
    cells = design.cells

    for name, cell in cells.items():
        if cell["type"] == "EHXPLLL":
            for output, mhz in pll_frequency(cell).items():
                if (name, output) in CLOCKS and abs(CLOCKS[(name, output)][1] - mhz) > 0.01:
                    raise CheckError(f"{name} {output} runs at {mhz:.3f} MHz, the table has {CLOCKS[(name, output)][1]}")

    rows = []          # kind, from, to, source, destination, bits, figure, bound, failed
    unmatched = []
    groups = defaultdict(list)
    ends = defaultdict(lambda: (set(), set()))

    def add(key, entry, sources, destination):
        groups[key].append(entry)
        ends[key][0].update(register(s) for s in sources)
        ends[key][1].add(register(destination))

    # Sampled inputs with a source of another clock or a pin
    crossing_pins = []
    asynchronous_pins = []
    edge_pins = []
    storages = []
    for name in sorted(cells):
        cell = cells[name]
        kind = design.kind(name)
        if kind == "DP16KD":
            clock_a = design.clock(name, "CLKA") if design.net(name, "CLKA") is not None else None
            clock_b = design.clock(name, "CLKB") if design.net(name, "CLKB") is not None else None
            if clock_a and clock_b and clock_a != clock_b:
                storages.append((name, clock_a, clock_b))
        for pin, direction in cell["port_directions"].items():
            if direction != "input" or design.net(name, pin) is None:
                continue
            side = [m.group("side") for pattern, control in EDGE_CONTROLS for m in [pattern.match(name)]
                    if m and control == pin]
            if side:
                edge_pins.append((name, pin, side[0]))
                continue
            if design.asynchronous_pin(name, pin):
                asynchronous_pins.append((name, pin))
                continue
            clock_pin = design.sampling_clock(name, pin)
            if clock_pin is None:
                if pin not in design.passive_pins(name) and design.domains(design.net(name, pin)):
                    raise CheckError(f"input {name}/{pin} ({cell['type']}) is driven by logic but not understood")
                continue
            clock = design.clock(name, clock_pin)
            foreign = design.domains(design.net(name, pin)) - {clock}
            if foreign:
                crossing_pins.append((name, pin, clock, foreign))

    # Synchronizer first stages, held data and storage reads
    for name, pin, clock, foreign in crossing_pins:
        kind = design.kind(name)
        bit = design.net(name, pin)
        everything = design.sources(bit)
        sources = {s for s in everything if design.driver_label(*s) in foreign}
        delays = timing.to_pin(name, pin, foreign)
        source_names = sorted(s[0] for s in sources)
        labels = sorted(foreign)

        if kind == "TRELLIS_FF" and pin in ("DI", "M") and len(everything) == 1:
            role, match = match_first(design.names(name), FIRST_STAGES)
            (source,) = everything
        else:
            role = None
        if role is not None:
            # The first stage must feed exactly one flip-flop of its own clock and nothing else.
            loads = design.sinks.get(design.net(name, "Q"), [])
            if len(loads) != 1 or design.kind(loads[0][0]) != "TRELLIS_FF" or loads[0][1] not in ("DI", "M") \
                    or design.clock(loads[0][0], "CLK") != clock:
                unmatched.append((name, pin, clock, labels, source_names,
                                  f"first stage drives {len(loads)} loads, not one flip-flop of its clock"))
                continue
            second = loads[0][0]
            stages = 2
            chain = second
            while True:
                after = design.sinks.get(design.net(chain, "Q"), [])
                if len(after) == 1 and design.kind(after[0][0]) == "TRELLIS_FF" and after[0][1] in ("DI", "M") \
                        and design.sources(design.net(after[0][0], after[0][1])) == {(chain, "Q")} \
                        and design.clock(after[0][0], "CLK") == clock and role != "gray":
                    stages += 1
                    chain = after[0][0]
                    continue
                break
            settle = timing.to_pin(second, loads[0][1], {clock}).get((name, "Q"))
            if settle is None:
                raise CheckError(f"no path from {name} to {second}")
            settle += timing.launch(name, "Q")
            delay = delays[source]
            instance = match.group("instance")
            if role == "gray":
                bus = match.group("bus")
                gray, binary = GRAY_SOURCES[bus]
                source_names_here = design.names(*source)
                if any(n.startswith(f"{instance}.{gray}") for n in source_names_here):
                    from_binary = False
                elif any(n.startswith(f"{instance}.{b}") for b in binary for n in source_names_here):
                    from_binary = True
                else:
                    unmatched.append((name, pin, clock, labels, source_names,
                                      f"pointer bit not taken from {instance}.{gray}"))
                    continue
                add(("gray", f"{instance}.{bus}", labels[0], clock), (delay, settle, stages, from_binary),
                    [source[0]], name)
            else:
                add((role, instance, labels[0], clock), (delay, settle, stages, register(source[0])), [source[0]], name)
            continue

        if kind == "TRELLIS_FF":
            matched = False
            for pattern, source_pattern, cycles, note in HELD_DATA:
                for candidate in design.names(name):
                    match = pattern.match(candidate)
                    if match:
                        prefix = source_pattern.format(**match.groupdict())
                        if all(any(n.startswith(prefix) for n in design.names(*s)) for s in sources):
                            add(("held", prefix, labels[0], clock), (max(delays.values()), cycles, note),
                                source_names, name)
                            matched = True
                        break
                if matched:
                    break
            if not matched and sources and all(design.kind(s[0]) == "DPRAM" for s in sources):
                fifos = {DISTRIBUTED_STORAGE.match(s[0]).group("instance") if DISTRIBUTED_STORAGE.match(s[0]) else None
                         for s in sources}
                read_domains = set()
                for ram, _ in sources:
                    for address in "ABCD":
                        read_domains |= design.domains(design.net(ram, address))
                if len(fifos) == 1 and None not in fifos and read_domains == {clock}:
                    (fifo,) = fifos
                    add(("storage", fifo, labels[0], clock), (max(delays.values()), DISTRIBUTED_CYCLES, ""),
                        source_names, name)
                    matched = True
            if matched:
                continue
        unmatched.append((name, pin, clock, labels, source_names, "data from another clock without a synchronizer"))

    # Block RAM storage between two clocks
    for name, clock_a, clock_b in storages:
        match = BLOCK_STORAGE.match(name)
        if match:
            add(("block", match.group("instance"), clock_a, clock_b), None, [name], name)
        else:
            unmatched.append((name, "CLKA/CLKB", clock_b, [clock_a], [name], "block RAM between two clocks"))

    # Asynchronous resets
    # Every flip-flop on the asynchronous reset net of a reset_sync chain belongs to that synchronizer.
    chains = {}
    for name, pin in asynchronous_pins:
        match = RESET_CHAIN.match(name)
        if design.kind(name) == "TRELLIS_FF" and match:
            chains[design.net(name, pin)] = match.group("instance")
    for name, pin in asynchronous_pins:
        kind = design.kind(name)
        bit = design.net(name, pin)
        everything = design.sources(bit)
        if not everything:
            continue
        labels = sorted(design.domains(bit))
        clock = design.clock(name, "CLK")
        source_names = sorted(s[0] for s in everything)
        delays = timing.to_pin(name, pin, set(labels))
        if kind == "TRELLIS_FF" and bit in chains:
            add(("reset", chains[bit], ", ".join(labels), clock), (max(delays.values()), name), source_names, name)
            continue
        if labels == [clock] and len(everything) == 1:
            (source,) = everything
            add(("release", clock, clock, clock), (delays[source], name), [source[0]], name)
            continue
        unmatched.append((name, pin, clock, labels, source_names, "asynchronous reset from another clock"))

    # Edge clock start controls
    for name, pin, side in edge_pins:
        bit = design.net(name, pin)
        everything = design.sources(bit)
        labels = sorted(design.domains(bit))
        if labels != ["core_clk"]:
            unmatched.append((name, pin, "-", labels, sorted(s[0] for s in everything),
                              "edge clock control not from core_clk"))
            continue
        delay = max(timing.to_pin(name, pin, {"core_clk"}).values())
        add(("edge", f"{name}/{pin}", "core_clk", side), (delay, len(everything), design.kind(name)),
            [s[0] for s in everything], f"{name}/{pin}")

    # TABLE
    failed = False
    for key, entries in sorted(groups.items()):
        role, where, source_clock, destination = key
        if role == "gray":
            delays = [e[0] for e in entries]
            skew = max(delays) - min(delays)
            bound = min(period(source_clock), period(destination))
            binary = sum(1 for e in entries if e[3])
            rows.append(("Gray pointer", source_clock, destination, where, len(entries),
                         f"skew {skew:.2f} (max {max(delays):.2f})", f"{bound:.2f}", skew >= bound or binary > 1))
        elif role in ("level", "handshake", "toggle"):
            settle = max(e[1] for e in entries)
            stages = min(e[2] for e in entries)
            bound = period(destination)
            # A pin or a PLL lock is fully asynchronous and takes three flops.
            needed = 3 if source_clock.startswith(("pin ", "lock ")) else 2
            figure = f"settle {settle:.2f} (in {max(e[0] for e in entries):.2f})"
            if stages < needed:
                figure += f", {needed} flops needed"
            # Bits of one register that pass a level synchronizer side by side can arrive in different
            # cycles, so a bus must go through a Gray pointer or a handshake instead.
            registers = [e[3] for e in entries]
            bus = len(registers) != len(set(registers))
            if bus:
                figure += ", several bits of one register"
            name = {"level": "level", "handshake": "FIFO reset handshake", "toggle": "toggle"}[role]
            rows.append((f"{name}, {stages} flops", source_clock, destination, where, len(entries),
                         figure, f"{bound:.2f}", settle >= bound or stages < needed or bus))
        elif role in ("held", "storage"):
            delay = max(e[0] for e in entries)
            cycles = entries[0][1]
            bound = cycles * period(destination)
            name = "held data" if role == "held" else "FIFO storage, LUT RAM"
            rows.append((f"{name}, {cycles} cycles", source_clock, destination, where, len(entries),
                         f"{delay:.2f}", f"{bound:.2f}", delay >= bound))
        elif role == "block":
            rows.append(("FIFO storage, block RAM", source_clock, destination, where, len(entries),
                         "inside DP16KD", "protocol", False))
        elif role == "reset":
            delay = max(e[0] for e in entries)
            rows.append((f"reset synchronizer, {len(entries)} flops", source_clock, destination, where,
                         len(entries), f"assert {delay:.2f}", "none", len(entries) < 2))
        elif role == "edge":
            delay, count, kind = entries[0]
            bound = EDGE_STEP_CYCLES * period("core_clk")
            # A control decoded from several state flops can glitch while the state changes.
            note = f"{delay:.2f}" + (f", decoded from {count} flops" if count > 1 else "")
            target = {"tx": "mdm_tx edge clocks", "rx": "mdm_rx edge clocks"}[destination]
            rows.append((f"edge clock start, {kind}", "core_clk", target, where, 1,
                         note, f"{bound:.2f}", delay >= bound or count > 1))
        elif role == "release":
            worst = max(entries)
            bound = period(destination)
            rows.append(("asynchronous reset release", destination, destination, where, len(entries),
                         f"{worst[0]:.2f} at {register(worst[1])}", f"{bound:.2f}", worst[0] >= bound))
        row = rows[-1]
        rows[-1] = row[:3] + (listed(ends[key][0]), listed(ends[key][1])) + row[4:]

    print(f"Clock crossings of {json_path} with delays of {sdf_path}, in ns")
    print()
    header = ("Kind", "From", "To", "Source", "Destination", "Bits", "Routed", "Bound", "Verdict")
    table = [header] + [r[:5] + (str(r[5]), r[6], r[7], "FAIL" if r[8] else "pass") for r in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for row in table:
        print("  ".join(value.ljust(widths[i]) for i, value in enumerate(row)).rstrip())
        failed = failed or row[-1] == "FAIL"
    if unmatched:
        print()
        print("Crossings matched to no synchronizer:")
        merged = defaultdict(lambda: [0, set(), set()])
        for name, pin, clock, labels, source_names, reason in unmatched:
            base = re.sub(r"(_TRELLIS_FF_Q(_\d+)?|\.\d+\.\d+)$", "", name)
            entry = merged[(base, clock, ", ".join(labels), reason)]
            entry[0] += 1
            entry[1].add(pin)
            entry[2].update(re.sub(r"(_TRELLIS_FF_Q(_\d+)?)$", "", s) for s in source_names)
        for (base, clock, labels, reason), (count, pins, sources) in sorted(merged.items()):
            print(f"  UNSYNCHRONIZED {base} ({count} pins: {'/'.join(sorted(pins))}) in {clock} "
                  f"from {labels} ({listed(sources)}): {reason}")
        failed = True
    print()
    print(f"{len(crossing_pins)} sampled inputs with a source of another clock, {len(asynchronous_pins)} asynchronous "
          f"resets, {len(edge_pins)} edge clock controls, {len(storages)} block RAMs between two clocks")
    print(f"{len(rows)} rows, {sum(1 for r in rows if r[8])} over their bound, {len(unmatched)} unmatched")
    return failed


def main():
    sys.setrecursionlimit(20000)
    if len(sys.argv) != 3:
        print("usage: flow/crossings.py DIRECTORY SEED", file=sys.stderr)
        return 1
    try:
        failed = analyse(sys.argv[1], sys.argv[2])
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
