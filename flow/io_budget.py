#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class BudgetError(Exception):
    pass


# ASSUMED FIGURES
# Grade 8 values. On-chip figures scale with the database for grade 7, board and part figures do not.
ON_CHIP = {
    "primary_insertion": (1.2, "primary clock from its DCC to an IOLOGIC clock pin, missing from the database "
                               "(the 39 taps of SCLK_CENTERED are meant to match it)"),
    "edge_insertion": (0.4, "edge clock from its ECLKSYNCB to an IOLOGIC ECLK pin, missing from the database "
                            "(the 11 taps of ECLK_CENTERED are meant to match it)"),
    "primary_skew": (0.3, "skew between two primary clocks of one PLL at two IOLOGIC sites"),
    "bank_skew": (0.15, "skew of one primary clock between I/O cells of one bank"),
    "edge_skew": (0.15, "skew between the two edge clocks of one bank"),
    "tap": (0.025, "DELAYG delay per tap, nominal"),
}
BOARD_AND_PARTS = {
    "fast_corner": (0.65, "fast-corner delay over slow-corner delay on chip, since the database holds "
                          "only the slow corner of each grade"),
    "pll_error": (0.15, "PLL output jitter and phase error between two outputs of one PLL"),
    "sdram_round_trip_min": (0.6, "board, SDRAM clock out and data back, shortest"),
    "sdram_round_trip_max": (1.2, "board, SDRAM clock out and data back, longest"),
    "sdram_trace_skew": (0.1, "board, SDRAM clock trace against any command or data trace"),
    "tAC": (5.4, "SDRAM clock to read data valid, CAS latency 3"),
    "tOH": (2.5, "SDRAM read data hold after the next clock"),
    "tIS": (1.5, "SDRAM input setup"),
    "tIH": (0.8, "SDRAM input hold"),
    "rgmii_valid": (1.2, "PHY receive data valid before and after RXC at its pins, delay mode"),
    "rgmii_board_skew": (0.1, "board skew between RGMII clock and data"),
    "rgmii_tx_window": (0.5, "PHY transmit requirement in delay mode, data within this of TXC at its pins"),
    "modem_valid": (1.5, "modem data valid before and after each forwarded clock edge at its pins"),
    "modem_board_skew": (0.1, "board skew between a lane pair and the clock pair"),
    "modem_setup": (0.4, "modem receiver setup to its forwarded clock"),
    "modem_hold": (0.4, "modem receiver hold to its forwarded clock"),
    "spi_round_trip": (1.0, "board, SCK to the device and MISO back"),
    "spi_board_skew": (0.2, "board skew between SCK and MOSI"),
    "spi_master_setup": (10.0, "SPI master MISO setup"),
    "spi_master_hold": (5.0, "SPI master MISO hold"),
    "spi_master_output": (10.0, "SPI master MOSI valid after the falling SCK edge, latest"),
    "line_chip_setup": (20.0, "line interface chip TDATA setup to TCLK"),
    "line_chip_hold": (20.0, "line interface chip TDATA hold after TCLK"),
    "mdio_board_skew": (0.5, "board skew between MDC and MDIO"),
    "mdio_round_trip": (1.0, "board, MDC to the PHY and MDIO back"),
    "mdio_phy_output_min": (0.0, "PHY MDIO change after MDC rises, earliest"),
    "mdio_phy_setup": (10.0, "PHY MDIO setup to MDC, the usual clause 22 figure"),
    "mdio_phy_hold": (10.0, "PHY MDIO hold after MDC, the usual clause 22 figure"),
}

# Interface figures fixed by the specification and the interface note
REFERENCE_HZ = 25e6
SPI_HZ = 10e6
LINE_WINDOW = 30.0                 # RDATA stable either side of RCLK, required of the line chip
E1_BIT = 1e9 / 2.048e6
MDC_HALF_PERIOD = 16               # HALF_PERIOD of mdio_master, in core_clk cycles
MDIO_PHY_OUTPUT = 300.0            # latest PHY MDIO change after MDC rises
SDRAM_CAS = 3
SDRAM_CAPTURE_EDGE = 4             # READ_DELAY of sdram_controller less its pad register
SYNC_STAGES = 3                    # synchronizer flip-flops before the cycle that acts on a pin

CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}


# SDF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
SDF_LINES = [
    ("interconnect", re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")),
    ("iopath", re.compile(rf"\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")),
    ("setuphold", re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) {TRIPLE} {TRIPLE}\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(r"\(INSTANCE ?(.*)\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (1)(ps|ns)\)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER) .*\)$')),
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close", re.compile(r"\)$")),
]


class Sdf:
    def __init__(self, path):
        self.forward, self.backward, self.arcs, self.arcs_back, self.checks, self.types = {}, {}, {}, {}, {}, {}
        scale = None
        instance = None
        for number, line in enumerate(open(path), 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in SDF_LINES:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise BudgetError(f"{path}:{number}: unparsed line: {text[:100]}")
            groups = match.groups()
            if kind == "timescale":
                scale = 1e-3 if groups[1] == "ps" else 1.0
            elif kind == "celltype":
                cell_type = groups[0]
            elif kind == "instance":
                instance = unescape(groups[0])
                self.types[instance] = cell_type
            elif kind in ("interconnect", "iopath", "setuphold"):
                if scale is None:
                    raise BudgetError(f"{path}:{number}: delay before TIMESCALE")
                values = [float(value) * scale for value in groups[2:]]
                low, high = min(values[0], values[3]), max(values[2], values[5])
                if kind == "interconnect":
                    source, sink = unescape(groups[0]), unescape(groups[1])
                    self.forward.setdefault(source, []).append((sink, low, high, "route"))
                    self.backward.setdefault(sink, []).append((source, low, high, "route"))
                elif kind == "iopath":
                    source, sink = f"{instance}/{groups[0]}", f"{instance}/{groups[1]}"
                    self.arcs.setdefault(source, []).append((sink, low, high))
                    self.arcs_back.setdefault(sink, []).append((source, low, high))
                else:
                    self.checks.setdefault(instance, {})[groups[0]] = (values[2], values[5])
        if scale is None:
            raise BudgetError(f"{path}: no TIMESCALE")

    def next_pins(self, pin, backward):
        """Route and cell arcs out of a pin, with zero-delay arcs through clock buffers."""
        steps = list((self.backward if backward else self.forward).get(pin, []))
        instance, port = pin.rsplit("/", 1)
        cell_type = self.types.get(instance, "")
        if cell_type == "TRELLIS_COMB" or cell_type in CLOCK_BUFFERS:
            arcs = self.arcs_back if backward else self.arcs
            steps += [(other, low, high, "cell") for other, low, high in arcs.get(pin, [])]
        if cell_type in CLOCK_BUFFERS:
            buffer_in, buffer_out = CLOCK_BUFFERS[cell_type]
            if backward and port == buffer_out and not any(step[3] == "cell" for step in steps):
                steps.append((f"{instance}/{buffer_in}", 0.0, 0.0, "cell"))
            if not backward and port == buffer_in and not any(step[3] == "cell" for step in steps):
                steps.append((f"{instance}/{buffer_out}", 0.0, 0.0, "cell"))
        return steps

    def paths(self, start, accept, backward=False, depth=8):
        """Every path from start to a pin that accept() takes, as (end, low, high)."""
        found = []

        def walk(pin, low, high, left):
            if pin != start and accept(pin):
                found.append((pin, low, high))
                return
            if left == 0:
                return
            for other, step_low, step_high, kind in self.next_pins(pin, backward):
                other_type = self.types.get(other.rsplit("/", 1)[0], "")
                if kind == "route" and other_type not in ("TRELLIS_COMB", *CLOCK_BUFFERS) and not accept(other):
                    continue
                walk(other, low + step_low, high + step_high, left - 1)

        walk(start, 0.0, 0.0, depth)
        return found


# ROUTED NETLIST
class Netlist:
    def __init__(self, path):
        try:
            design = json.load(open(path))
            modules = design["modules"]
            if len(modules) != 1:
                raise BudgetError(f"{path}: expected one module, found {len(modules)}")
            top = next(iter(modules.values()))
            self.cells, self.ports, self.settings = top["cells"], top["ports"], top.get("settings", {})
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise BudgetError(f"{path}: not a routed nextpnr netlist ({error})")
        self.drivers, self.users = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "input")
                table = self.drivers if direction == "output" else self.users
                for bit in bits:
                    if isinstance(bit, int):
                        table.setdefault(bit, []).append((name, port))

    def pad(self, port, index=None):
        """The TRELLIS_IO of a top-level port bit."""
        if port not in self.ports:
            raise BudgetError(f"pin {port} not found in the routed netlist")
        bits = self.ports[port]["bits"]
        if index is None and len(bits) != 1 or index is not None and index >= len(bits):
            raise BudgetError(f"pin {port}[{index}] not found in the routed netlist")
        bit = bits[0 if index is None else index]
        for name, cell_port in self.users.get(bit, []) + self.drivers.get(bit, []):
            if self.cells[name]["type"] == "TRELLIS_IO" and cell_port == "B":
                return name
        label = port if index is None else f"{port}[{index}]"
        raise BudgetError(f"pin {label} has no I/O buffer in the routed netlist")

    def net_of(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def iologic(self, pad):
        for port in ("O", "IOLDO", "IOLTO"):
            bit = self.net_of(pad, port)
            for name, _ in self.users.get(bit, []) + self.drivers.get(bit, []):
                if self.cells[name]["type"] in ("IOLOGIC", "SIOLOGIC"):
                    return name
        raise BudgetError(f"{pad}: no IOLOGIC on the pin")

    def source_of(self, cell, port):
        """The PLL output or pin behind a clock input, through clock buffers."""
        for _ in range(8):
            bit = self.net_of(cell, port)
            if bit is None:
                raise BudgetError(f"{cell}/{port}: not connected")
            if bit not in self.drivers:
                raise BudgetError(f"{cell}/{port}: undriven clock")
            cell, port = self.drivers[bit][0]
            cell_type = self.cells[cell]["type"]
            if cell_type in CLOCK_BUFFERS:
                port = CLOCK_BUFFERS[cell_type][0]
            elif cell_type == "CLKDIVF":
                port = "CLKI"
            else:
                return cell, port
        raise BudgetError(f"{cell}/{port}: clock source not found")

    def parameter(self, cell, name):
        value = self.cells[cell]["parameters"].get(name)
        if value is None:
            raise BudgetError(f"{cell}: no parameter {name}")
        return int(value, 2) if re.fullmatch(r"[01]+", value.strip()) else value.strip()


# TIMING DATABASE
class Database:
    def __init__(self, root, grade):
        self.root = root
        path = Path(root) / f"speed_{grade}" / "cells.json"
        try:
            self.cells = json.load(open(path))
        except (OSError, json.JSONDecodeError) as error:
            raise BudgetError(f"timing database {path}: {error}")
        self.grade = grade

    def delay(self, cell, source, sink):
        for entry in self.cells.get(cell, []):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000, max(values) / 1000
        raise BudgetError(f"database grade {self.grade}: no {cell} {source} to {sink}")

    def setup_hold(self, cell, pin):
        for entry in self.cells.get(cell, []):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
        raise BudgetError(f"database grade {self.grade}: no {cell} setup and hold on {pin}")


# CORNERS
class Corner:
    """Slow takes the largest on-chip figure, fast the smallest times the fast-corner factor."""

    def __init__(self, name, factor, grade_scale):
        self.name, self.factor, self.grade_scale = name, factor, grade_scale

    def chip(self, low, high):
        return high if self.factor == 1 else low * self.factor

    def assumed(self, key):
        return ON_CHIP[key][0] * self.grade_scale * (1 if self.factor == 1 else self.factor)


def part(key):
    return BOARD_AND_PARTS[key][0]


class Budget:
    def __init__(self, netlist, sdf, database, grade):
        self.netlist, self.sdf, self.database = netlist, sdf, database
        oreg = {g: database_for(database, g).delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")[1] for g in (8, grade)}
        scale = oreg[grade] / oreg[8]
        self.corners = [Corner("slow", 1, scale), Corner("fast", part("fast_corner"), scale)]
        self.results = []

    # Routed delays
    def route(self, source, sink):
        for other, low, high, _ in self.sdf.forward.get(source, []):
            if other == sink:
                return low, high
        raise BudgetError(f"no routed delay from {source} to {sink} in the SDF")

    def clock_route(self, iologic, port):
        """Routed delay from the clock source to an IOLOGIC clock pin, and the source."""
        source_cell, source_port = self.netlist.source_of(iologic, port)
        paths = self.sdf.paths(f"{iologic}/{port}", lambda pin: pin == f"{source_cell}/{source_port}",
                               backward=True)
        if not paths:
            raise BudgetError(f"{iologic}/{port}: no routed clock path from {source_cell}/{source_port}")
        return (min(path[1] for path in paths), max(path[2] for path in paths)), (source_cell, source_port)

    def fabric_paths(self, pad, backward):
        """Routed paths between a pin buffer and the fabric flip-flops it meets."""
        if backward:
            start = f"{pad}/I"
            ends = self.sdf.paths(start, lambda pin: pin.endswith("/Q") and
                                  self.sdf.types.get(pin.rsplit("/", 1)[0]) == "TRELLIS_FF", backward=True)
        else:
            start = f"{pad}/O"
            ends = self.sdf.paths(start, lambda pin: pin.rsplit("/", 1)[1] in ("M", "DI") and
                                  self.sdf.types.get(pin.rsplit("/", 1)[0]) == "TRELLIS_FF")
        if not ends:
            raise BudgetError(f"{pad}: no routed path to a fabric flip-flop in the SDF")
        return ends

    def flop(self, pin):
        instance = pin.rsplit("/", 1)[0]
        arcs = self.sdf.arcs.get(f"{instance}/CLK", [])
        clock_to_q = [(low, high) for sink, low, high in arcs if sink == f"{instance}/Q"]
        checks = self.sdf.checks.get(instance, {})
        data = pin.rsplit("/", 1)[1]
        if not clock_to_q or data not in checks and not pin.endswith("/Q"):
            raise BudgetError(f"{instance}: no flip-flop timing in the SDF")
        setup, hold = checks.get(data, (0.0, 0.0))
        return clock_to_q[0], setup, hold

    def expect_mode(self, iologic, modes):
        mode = self.netlist.parameter(iologic, "MODE")
        if mode not in modes:
            raise BudgetError(f"{iologic}: IOLOGIC mode {mode}, expected {' or '.join(modes)}")

    def taps(self, iologic):
        return self.netlist.parameter(iologic, "DELAY.DEL_VALUE")

    # PLL phases
    def pll_output(self, pll, output):
        """Frequency (Hz) and phase (ns) after the feedback output."""
        parameter = lambda name: self.netlist.parameter(pll, name)
        feedback = parameter("FEEDBK_PATH")
        if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            raise BudgetError(f"{pll}: feedback path {feedback} not supported")
        vco = REFERENCE_HZ / parameter("CLKI_DIV") * parameter("CLKFB_DIV") * parameter(f"{feedback}_DIV")
        divider = parameter(f"{output}_DIV")
        cycles = parameter(f"{output}_CPHASE") - (divider - 1) + parameter(f"{output}_FPHASE") / 8
        return vco / divider, cycles * 1e9 / vco

    def record(self, interface, check, worst_pin, evaluate):
        """Evaluate a check at both corners and keep the worse."""
        best = None
        for corner in self.corners:
            terms = evaluate(corner)
            margin = sum(value for _, _, value in terms)
            if best is None or margin < best[0]:
                best = (margin, corner.name, terms)
        for index, result in enumerate(self.results):
            if result[:2] == (interface, check):
                if best[0] < result[3]:
                    self.results[index] = (interface, check, worst_pin, *best)
                return
        self.results.append((interface, check, worst_pin, *best))

    def worst(self, pins, evaluate):
        """The pin whose terms give the least margin at the slow and fast corners."""
        def least(pin):
            return min(sum(value for _, _, value in evaluate(pin)(corner)) for corner in self.corners)
        pin = min(pins, key=least)
        return pin, evaluate(pin)


def database_for(database, grade):
    return database if database.grade == grade else Database(database.root, grade)


# SDRAM
def sdram(budget):
    netlist, database = budget.netlist, budget.database
    clock_pad = netlist.pad("sdram_clk")
    clock_iol = netlist.iologic(clock_pad)
    budget.expect_mode(clock_iol, ["IDDRX1_ODDRX1"])
    clock_source = netlist.source_of(clock_iol, "CLK")
    clock_route, _ = budget.clock_route(clock_iol, "CLK")
    clock_out = budget.route(f"{clock_iol}/IOLDO", f"{clock_pad}/IOLDO")

    outputs = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
    outputs += [("sdram_a", index) for index in range(13)] + [("sdram_ba", index) for index in range(2)]
    outputs += [("sdram_dqm", index) for index in range(4)] + [("sdram_dq", index) for index in range(32)]
    pads = {}
    data_source = None
    for entry in outputs:
        port, index = entry if isinstance(entry, tuple) else (entry, None)
        pad = netlist.pad(port, index)
        iol = netlist.iologic(pad)
        budget.expect_mode(iol, ["IREG_OREG", "OREG", "IREG_OREG_TSREG", "OREG_TSREG"])
        source = netlist.source_of(iol, "CLK")
        if data_source is None:
            data_source = source
        if source != data_source:
            raise BudgetError(f"{pad}: I/O register clocked from {source}, not {data_source}")
        label = port if index is None else f"{port}[{index}]"
        pads[label] = (pad, iol)
    if clock_source[0] != data_source[0]:
        raise BudgetError(f"SDRAM clock from {clock_source[0]}, registers from {data_source[0]}: not one PLL")
    _, shift_phase = budget.pll_output(*clock_source)
    frequency, data_phase = budget.pll_output(*data_source)
    period = 1e9 / frequency
    phase = (shift_phase - data_phase) % period

    oddr = database.delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    oreg = database.delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = database.delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    buffer_out = database.delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    buffer_enable = database.delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    buffer_in = database.delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    ireg_setup, ireg_hold = database.setup_hold("IOLOGIC:MODE=IREG", "DI")

    def clock_terms(corner, sign):
        return [
            ("SDRAM clock pin ODDRX1F CLK to IOLDO", "database", sign * corner.chip(*oddr)),
            ("SDRAM clock IOLOGIC to pin buffer", "route", sign * corner.chip(*clock_out)),
            ("SDRAM clock LVCMOS33 output buffer", "database", sign * corner.chip(*buffer_out)),
            ("clock network, PLL to IOLOGIC (shifted clock)", "route", sign * corner.chip(*clock_route)),
        ]

    def output_paths(label):
        pad, iol = pads[label]
        paths = [("OREG", oreg, budget.route(f"{iol}/IOLDO", f"{pad}/IOLDO"), buffer_out)]
        if netlist.net_of(iol, "IOLTO") is not None:
            paths.append(("TSREG", tsreg, budget.route(f"{iol}/IOLTO", f"{pad}/IOLTO"), buffer_enable))
        return paths

    def command(label, setup):
        pad, iol = pads[label]
        data_route, _ = budget.clock_route(iol, "CLK")

        def evaluate(corner):
            sign = -1 if setup else 1
            terms = [("SDRAM clock phase after mem_clk (PLL parameters)" if setup else
                      "mem_clk period less the SDRAM clock phase", "routed design",
                      phase if setup else period - phase)]
            terms += clock_terms(corner, -sign)
            register, cell, route, buffer = max(output_paths(label),
                                                key=lambda path: sign * -sum(corner.chip(*d) for d in path[1:]))
            terms += [
                (f"{label} {register} CLK to pin", "database", sign * corner.chip(*cell)),
                (f"{label} IOLOGIC to pin buffer", "route", sign * corner.chip(*route)),
                (f"{label} LVCMOS33 output buffer", "database", sign * corner.chip(*buffer)),
                ("clock network, PLL to IOLOGIC (mem_clk)", "route", sign * corner.chip(*data_route)),
                ("skew of the two primary clocks", "assumed", -corner.assumed("primary_skew")),
                ("board skew, clock against command", "assumed", -part("sdram_trace_skew")),
                ("PLL jitter and phase error", "assumed", -part("pll_error")),
                ("SDRAM tIS" if setup else "SDRAM tIH", "assumed", -part("tIS" if setup else "tIH")),
            ]
            return terms
        return evaluate

    for setup in (True, False):
        pin, evaluate = budget.worst(list(pads), lambda label: command(label, setup))
        budget.record("SDRAM", "command and write data at the SDRAM, " + ("setup" if setup else "hold"),
                      pin, evaluate)

    def read(label, setup):
        pad, iol = pads[label]
        capture_route, _ = budget.clock_route(iol, "CLK")
        pin_in = budget.route(f"{pad}/O", f"{iol}/PADDI")

        def evaluate(corner):
            sign = -1 if setup else 1
            if setup:
                terms = [(f"capture edge {SDRAM_CAPTURE_EDGE}, less the SDRAM clock phase and {SDRAM_CAS - 1} "
                          "periods", "routed design", (SDRAM_CAPTURE_EDGE - SDRAM_CAS + 1) * period - phase),
                         ("SDRAM tAC", "assumed", -part("tAC")),
                         ("board round trip", "assumed", -part("sdram_round_trip_max"))]
            else:
                terms = [(f"SDRAM clock phase and {SDRAM_CAS} periods, less capture edge {SDRAM_CAPTURE_EDGE}",
                          "routed design", phase - (SDRAM_CAPTURE_EDGE - SDRAM_CAS) * period),
                         ("SDRAM tOH", "assumed", part("tOH")),
                         ("board round trip", "assumed", part("sdram_round_trip_min"))]
            terms += clock_terms(corner, sign)
            terms += [
                (f"{label} LVCMOS33 input buffer", "database", sign * corner.chip(*buffer_in)),
                (f"{label} pin buffer to IOLOGIC", "route", sign * corner.chip(*pin_in)),
                ("clock network, PLL to IOLOGIC (mem_clk)", "route", -sign * corner.chip(*capture_route)),
                ("skew of the two primary clocks", "assumed", -corner.assumed("primary_skew")),
                ("PLL jitter and phase error", "assumed", -part("pll_error")),
                ("IREG setup" if setup else "IREG hold", "database", -(ireg_setup if setup else ireg_hold)),
            ]
            return terms
        return evaluate

    data_pins = [label for label in pads if label.startswith("sdram_dq[")]
    for setup in (True, False):
        pin, evaluate = budget.worst(data_pins, lambda label: read(label, setup))
        budget.record("SDRAM", "read data at the input register, " + ("setup" if setup else "hold"), pin, evaluate)
    return phase


# CENTRED DDR INPUTS
def centred_input(budget, interface, clock_port, data_pins, clock_kind, cell, iotype, valid_key, skew_key):
    netlist, database = budget.netlist, budget.database
    clock_pad = netlist.pad(clock_port)
    buffer_in = database.delay(f"PIO:IOTYPE={iotype}", "PAD", "PADDI")
    setup, hold = database.setup_hold(f"IOLOGIC:MODE={cell}", "DI")
    insertion = "primary_insertion" if clock_kind == "CLK" else "edge_insertion"
    entries = {}
    for port, index in data_pins:
        pad = netlist.pad(port, index)
        iol = netlist.iologic(pad)
        label = port if index is None else f"{port}[{index}]"
        if cell == "IDDRX1F":
            budget.expect_mode(iol, ["IDDRX1_ODDRX1"])
        elif netlist.parameter(iol, "IDDRXN.MODE") != "IDDRX2":
            raise BudgetError(f"{iol}: not an IDDRX2F")
        source = netlist.source_of(iol, clock_kind)
        if source != (clock_pad, "O"):
            raise BudgetError(f"{iol}: {clock_kind} from {source}, not from the {clock_port} pin")
        clock_route, _ = budget.clock_route(iol, clock_kind)
        entries[label] = (budget.route(f"{pad}/O", f"{iol}/PADDI"), budget.route(f"{iol}/INDD", f"{iol}/DI"),
                          budget.taps(iol), clock_route)

    def check(label, is_setup):
        paddi, indd, taps, clock_route = entries[label]

        def evaluate(corner):
            sign = 1 if is_setup else -1
            return [
                ("source data valid " + ("before" if is_setup else "after") + " the clock edge", "assumed",
                 part(valid_key)),
                ("board skew", "assumed", -part(skew_key)),
                (f"{clock_port} input buffer", "database", sign * corner.chip(*buffer_in)),
                (f"{clock_port} pin to IOLOGIC {clock_kind}", "route", sign * corner.chip(*clock_route)),
                (f"{'primary' if clock_kind == 'CLK' else 'edge'} clock network insertion", "assumed",
                 sign * corner.assumed(insertion)),
                (f"{label} input buffer", "database", -sign * corner.chip(*buffer_in)),
                (f"{label} pin buffer to IOLOGIC", "route", -sign * corner.chip(*paddi)),
                (f"{label} DELAYG, {taps} taps", "routed design", -sign * taps * corner.assumed("tap")),
                (f"{label} delay to {cell}", "route", -sign * corner.chip(*indd)),
                (f"{cell} setup" if is_setup else f"{cell} hold", "database", -(setup if is_setup else hold)),
            ]
        return evaluate

    for is_setup in (True, False):
        pin, evaluate = budget.worst(list(entries), lambda label: check(label, is_setup))
        budget.record(interface, "receive, " + ("setup" if is_setup else "hold"), pin, evaluate)


# EDGE-ALIGNED OR CENTRED DDR OUTPUTS
def ddr_output(budget, interface, clock_port, data_pins, cell, clock_name, iotype, centred, window, skew_terms):
    """Data against the forwarded clock at the far pins, with the far end's window as two terms."""
    netlist, database = budget.netlist, budget.database
    mode_pin = "ECLK" if cell == "ODDRX2F" else "CLK"
    clock_pad = netlist.pad(clock_port)
    buffer_out = database.delay(f"PIO:IOTYPE={iotype}", "PADDO", "PAD")
    cell_delay = database.delay(f"IOLOGIC:MODE={cell}", mode_pin, "IOLDO")

    def output(pad):
        iol = netlist.iologic(pad)
        if cell == "ODDRX1F":
            budget.expect_mode(iol, ["IDDRX1_ODDRX1"])
        elif netlist.parameter(iol, "ODDRXN.MODE") != "ODDRX2":
            raise BudgetError(f"{iol}: not an ODDRX2F")
        source = netlist.source_of(iol, mode_pin)
        clock_route, _ = budget.clock_route(iol, mode_pin)
        return source, clock_route, budget.route(f"{iol}/IOLDO", f"{pad}/IOLDO")

    clock_source, clock_route, clock_out = output(clock_pad)
    entries = {}
    for port, index in data_pins:
        label = port if index is None else f"{port}[{index}]"
        entries[label] = output(netlist.pad(port, index))
    data_source = next(iter(entries.values()))[0]
    if any(entry[0] != data_source for entry in entries.values()):
        raise BudgetError(f"{interface}: data pins on more than one clock")
    if clock_source[0] != data_source[0]:
        raise BudgetError(f"{interface}: clock and data from {clock_source[0]} and {data_source[0]}")
    frequency, data_phase = budget.pll_output(*data_source)
    _, clock_phase = budget.pll_output(*clock_source)
    bit = 1e9 / frequency / 2
    offset = (clock_phase - data_phase) % (2 * bit)
    offset = offset - 2 * bit if offset > bit else offset

    def check(label, is_setup):
        _, data_route, data_out = entries[label]

        def evaluate(corner):
            sign = 1 if is_setup else -1
            if centred and is_setup:
                terms = [(f"{clock_name} after the data (PLL parameters)", "routed design", offset)]
            elif centred:
                terms = [(f"{clock_name} before the next data (PLL parameters)", "routed design", bit - offset)]
            else:
                terms = [(f"{clock_name} offset from the data (PLL parameters)", "routed design", sign * offset or 0.0)]
            terms += [
                (f"{clock_port} {cell} to IOLDO", "database", sign * corner.chip(*cell_delay)),
                (f"{clock_port} IOLOGIC to pin buffer", "route", sign * corner.chip(*clock_out)),
                (f"{clock_port} {iotype} output buffer", "database", sign * corner.chip(*buffer_out)),
                (f"{clock_port} clock network, PLL to IOLOGIC", "route", sign * corner.chip(*clock_route)),
                (f"{label} {cell} to IOLDO", "database", -sign * corner.chip(*cell_delay)),
                (f"{label} IOLOGIC to pin buffer", "route", -sign * corner.chip(*data_out)),
                (f"{label} {iotype} output buffer", "database", -sign * corner.chip(*buffer_out)),
                (f"{label} clock network, PLL to IOLOGIC", "route", -sign * corner.chip(*data_route)),
            ]
            terms += [(text, source, -value(corner)) for text, source, value in skew_terms]
            terms.append(window[0 if is_setup else 1])
            return terms
        return evaluate

    for is_setup in (True, False):
        pin, evaluate = budget.worst(list(entries), lambda label: check(label, is_setup))
        budget.record(interface, "transmit, " + ("setup" if is_setup else "hold"), pin, evaluate)
    return offset


# PINS SAMPLED AS DATA
def sampled_pins(budget):
    """SPI and the line ports: pins taken by core_clk synchronizers, and flip-flop outputs."""
    netlist, database = budget.netlist, budget.database
    buffer_in = database.delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    buffer_out = database.delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    buffer_in_25 = database.delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    buffer_out_25 = database.delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")

    def first_flop(port, index=None):
        pad = netlist.pad(port, index)
        ends = budget.fabric_paths(pad, backward=False)
        low = min(end[1] for end in ends)
        high = max(end[2] for end in ends)
        _, setup, hold = budget.flop(ends[0][0])
        return (low, high), setup, hold

    sck_flop = budget.fabric_paths(netlist.pad("host_sck"), backward=False)[0][0].rsplit("/", 1)[0]
    if sck_flop not in netlist.cells:
        raise BudgetError(f"{sck_flop}: in the SDF but not in the routed netlist")
    core_hz, _ = budget.pll_output(*netlist.source_of(sck_flop, "CLK"))
    core = 1e9 / core_hz

    def launch(port, index=None):
        pad = netlist.pad(port, index)
        starts = budget.fabric_paths(pad, backward=True)
        clock_to_q = [budget.flop(start[0])[0] for start in starts]
        return (min(start[1] for start in starts), max(start[2] for start in starts)), \
            (min(c[0] for c in clock_to_q), max(c[1] for c in clock_to_q))

    def sampled(label, clock, data, window_before, window_after, before_text, after_text):
        clock_route, clock_setup, clock_hold = clock
        data_route, setup, hold = data
        flop_setup, flop_hold = max(setup, clock_setup), max(hold, clock_hold)

        def evaluate_setup(corner):
            return [
                (before_text, window_before[1], window_before[0]),
                (f"{label[0]} pin to first synchronizer", "route", corner.chip(*clock_route)),
                (f"{label[1]} pin to first synchronizer", "route", -corner.chip(*data_route)),
                ("synchronizer setup and hold", "route", -(flop_setup + flop_hold)),
                ("skew of core_clk between the synchronizers", "assumed", -corner.assumed("primary_skew")),
            ]

        def evaluate_hold(corner):
            return [
                (after_text, window_after[1], window_after[0]),
                ("core_clk period, sampling uncertainty", "routed design", -core),
                (f"{label[1]} pin to first synchronizer", "route", corner.chip(*data_route)),
                (f"{label[0]} pin to first synchronizer", "route", -corner.chip(*clock_route)),
                ("synchronizer setup and hold", "route", -(flop_setup + flop_hold)),
                ("skew of core_clk between the synchronizers", "assumed", -corner.assumed("primary_skew")),
            ]
        return evaluate_setup, evaluate_hold

    # SPI MOSI
    half = 1e9 / SPI_HZ / 2
    sck = first_flop("host_sck")
    mosi = first_flop("host_mosi")
    evaluate_setup, evaluate_hold = sampled(
        ("SCK", "MOSI"), sck, mosi,
        (half - part("spi_master_output") - part("spi_board_skew"), "assumed"),
        (half - part("spi_board_skew"), "assumed"),
        "MOSI valid before SCK rises, half period less master output and board skew",
        "MOSI held after SCK rises, half period less board skew")
    budget.record("SPI", "MOSI at the synchronizer, setup", "host_mosi", evaluate_setup)
    budget.record("SPI", "MOSI at the synchronizer, hold", "host_mosi", evaluate_hold)

    # SPI MISO
    miso_route, miso_clock_to_q = launch("host_miso")
    sck_route, sck_setup, sck_hold = sck

    def miso(is_setup):
        def evaluate(corner):
            if is_setup:
                return [
                    ("SCK period", "specification", 2 * half),
                    ("board round trip", "assumed", -part("spi_round_trip")),
                    ("SCK input buffer", "database", -corner.chip(*buffer_in)),
                    ("SCK pin to first synchronizer", "route", -corner.chip(*sck_route)),
                    (f"first core_clk edge after SCK, and {SYNC_STAGES} more", "routed design",
                     -(SYNC_STAGES + 1) * core),
                    ("synchronizer setup", "route", -sck_setup),
                    ("MISO flip-flop CLK to Q", "route", -corner.chip(*miso_clock_to_q)),
                    ("MISO flip-flop to pin buffer", "route", -corner.chip(*miso_route)),
                    ("MISO LVCMOS33 output buffer", "database", -corner.chip(*buffer_out)),
                    ("SPI master setup", "assumed", -part("spi_master_setup")),
                ]
            return [
                (f"{SYNC_STAGES} core_clk edges after the one that takes SCK", "routed design", SYNC_STAGES * core),
                ("SCK input buffer", "database", corner.chip(*buffer_in)),
                ("SCK pin to first synchronizer", "route", corner.chip(*sck_route)),
                ("synchronizer hold, earliest taking edge", "route", -sck_hold),
                ("MISO flip-flop CLK to Q", "route", corner.chip(*miso_clock_to_q)),
                ("MISO flip-flop to pin buffer", "route", corner.chip(*miso_route)),
                ("MISO LVCMOS33 output buffer", "database", corner.chip(*buffer_out)),
                ("SPI master hold", "assumed", -part("spi_master_hold")),
            ]
        return evaluate

    budget.record("SPI", "MISO at the master, setup", "host_miso", miso(True))
    budget.record("SPI", "MISO at the master, hold", "host_miso", miso(False))

    # LINE RECEIVE
    window = (LINE_WINDOW, "interface")
    ports = range(16)
    checks = {}
    for index in ports:
        checks[index] = sampled(("RCLK", "RDATA"), first_flop("line_rclk", index),
                                first_flop("line_rdata", index), window, window,
                                "RDATA stable before RCLK rises, required of the line chip",
                                "RDATA stable after RCLK rises, required of the line chip")
    for position, name in ((0, "setup"), (1, "hold")):
        index = min(ports, key=lambda i: min(sum(t[2] for t in checks[i][position](c)) for c in budget.corners))
        budget.record("Line ports", f"RDATA at the synchronizer, {name}", f"line_rdata[{index}]",
                      checks[index][position])

    # LINE TRANSMIT
    # TCLK is the NCO's top bit and TDATA changes in the cycle TCLK falls, so TCLK rises half a line
    # period later, less one core_clk cycle of NCO rounding.
    lead = E1_BIT / 2 - core
    transmit = {index: (launch("line_tclk", index), launch("line_tdata", index)) for index in ports}

    def fabric_pair(lead_term, clock_name, clock, data_name, data, board_key, far_end, keys):
        """Data from one fabric flip-flop against a clock from another, at the far chip."""
        (clock_route, clock_q), (data_route, data_q) = clock, data

        def check(is_setup):
            def evaluate(corner):
                sign = 1 if is_setup else -1
                terms = [
                    lead_term,
                    (f"{clock_name} flip-flop CLK to Q", "route", sign * corner.chip(*clock_q)),
                    (f"{clock_name} flip-flop to pin buffer", "route", sign * corner.chip(*clock_route)),
                    (f"{data_name} flip-flop CLK to Q", "route", -sign * corner.chip(*data_q)),
                    (f"{data_name} flip-flop to pin buffer", "route", -sign * corner.chip(*data_route)),
                    ("skew of core_clk between the two flip-flops", "assumed", -corner.assumed("primary_skew")),
                ]
                if board_key:
                    terms.append(("board skew", "assumed", -part(board_key)))
                terms.append((f"{far_end} {'setup' if is_setup else 'hold'}", "assumed",
                              -part(keys[0 if is_setup else 1])))
                return terms
            return evaluate
        return check(True), check(False)

    line_out = {index: fabric_pair(("half an E1 bit less one core_clk cycle", "specification", lead),
                                   "TCLK", transmit[index][0], "TDATA", transmit[index][1], None, "line chip",
                                   ("line_chip_setup", "line_chip_hold")) for index in ports}

    for position, name in ((0, "setup"), (1, "hold")):
        index = min(ports, key=lambda i: min(sum(t[2] for t in line_out[i][position](c)) for c in budget.corners))
        budget.record("Line ports", f"TDATA at the line chip, {name}", f"line_tdata[{index}]",
                      line_out[index][position])

    # MDIO
    # MDIO leaves one core_clk cycle after MDC falls, so it leads the rising edge by half an MDC period.
    # Read data is taken from the synchronizer in the cycle that raises MDC, so the pin was sampled
    # SYNC_STAGES cycles before that edge.
    mdc_route, mdc_q = launch("eth_mdc")
    mdio_route, mdio_q = launch("eth_mdio")
    mdio_in, mdio_setup, mdio_hold = first_flop("eth_mdio")
    lead = MDC_HALF_PERIOD * core

    mdio_setup_check, mdio_hold_check = fabric_pair(
        ("half an MDC period", "routed design", lead), "MDC", (mdc_route, mdc_q), "MDIO", (mdio_route, mdio_q),
        "mdio_board_skew", "PHY", ("mdio_phy_setup", "mdio_phy_hold"))

    def mdio_read(corner):
        return [
            ("MDC period less the synchronizer stages", "routed design", (2 * MDC_HALF_PERIOD - SYNC_STAGES) * core),
            ("MDC flip-flop CLK to Q", "route", -corner.chip(*mdc_q)),
            ("MDC flip-flop to pin buffer", "route", -corner.chip(*mdc_route)),
            ("MDC LVCMOS25 output buffer", "database", -corner.chip(*buffer_out_25)),
            ("board round trip", "assumed", -part("mdio_round_trip")),
            ("PHY MDIO output after MDC rises", "specification", -MDIO_PHY_OUTPUT),
            ("MDIO LVCMOS25 input buffer", "database", -corner.chip(*buffer_in_25)),
            ("MDIO pin to first synchronizer", "route", -corner.chip(*mdio_in)),
            ("synchronizer setup", "route", -mdio_setup),
            ("skew of core_clk between the two flip-flops", "assumed", -corner.assumed("primary_skew")),
        ]

    budget.record("MDIO", "MDIO at the PHY, setup", "eth_mdio", mdio_setup_check)
    budget.record("MDIO", "MDIO at the PHY, hold", "eth_mdio", mdio_hold_check)
    def mdio_read_hold(corner):
        return [
            ("synchronizer stages before MDC rises", "routed design", SYNC_STAGES * core),
            ("MDC flip-flop CLK to Q", "route", corner.chip(*mdc_q)),
            ("MDC flip-flop to pin buffer", "route", corner.chip(*mdc_route)),
            ("MDC LVCMOS25 output buffer", "database", corner.chip(*buffer_out_25)),
            ("PHY MDIO output after MDC rises, earliest", "assumed", part("mdio_phy_output_min")),
            ("MDIO LVCMOS25 input buffer", "database", corner.chip(*buffer_in_25)),
            ("MDIO pin to first synchronizer", "route", corner.chip(*mdio_in)),
            ("synchronizer hold", "route", -mdio_hold),
            ("skew of core_clk between the two flip-flops", "assumed", -corner.assumed("primary_skew")),
        ]

    budget.record("MDIO", "read data at the synchronizer, setup", "eth_mdio", mdio_read)
    budget.record("MDIO", "read data at the synchronizer, hold", "eth_mdio", mdio_read_hold)


# REPORT
def print_tables(results):
    """One table per interface and direction, setup above hold."""
    groups = {}
    for interface, check, pin, margin, corner, terms in results:
        direction, kind = check.rsplit(", ", 1)
        groups.setdefault((interface, direction), []).append((kind, pin, margin, corner, terms))
    for (interface, direction), checks in groups.items():
        rows = []
        for kind, pin, margin, corner, terms in checks:
            rows.append((f"**{kind.capitalize()}, {corner} corner, {pin}**", "", ""))
            rows += [(text, source, f"{value:+.3f}") for text, source, value in terms]
            rows.append(("margin", "", f"{margin:+.3f}"))
        widths = [max(len(row[column]) for row in rows + [("Term", "Source", "ns")]) for column in range(3)]
        rule = "  ".join("=" * width for width in widths)
        title = f"{interface}, {direction}"
        print(f"\n{title}\n{'~' * len(title)}\n\n{rule}")
        print("  ".join(text.ljust(width) for text, width in zip(("Term", "Source", "ns"), widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)


def main():
    parser = argparse.ArgumentParser(description="I/O timing budgets of a routed seed")
    parser.add_argument("directory")
    parser.add_argument("seed")
    parser.add_argument("--grade", type=int, choices=(8, 7))
    parser.add_argument("--database", default="/usr/local/share/trellis/database/ECP5/timing")
    parser.add_argument("--tables", action="store_true", help="print the budgets as reStructuredText tables")
    arguments = parser.parse_args()
    directory = Path(arguments.directory)

    try:
        for path in (directory / f"routed-{arguments.seed}.json", directory / f"top-{arguments.seed}.sdf"):
            if not path.is_file():
                raise BudgetError(f"{path}: missing")
        netlist = Netlist(directory / f"routed-{arguments.seed}.json")
        sdf = Sdf(directory / f"top-{arguments.seed}.sdf")
        routed_grade = int(netlist.settings.get("arch.speed", "0").strip() or 0)
        grade = arguments.grade or routed_grade
        if grade not in (8, 7):
            raise BudgetError(f"speed grade {grade} of the routed run is not 8 or 7; give --grade")
        database = Database(arguments.database, grade)
        budget = Budget(netlist, sdf, database, grade)

        print(f"I/O budget of {directory} seed {arguments.seed}: routed on grade {routed_grade}, "
              f"database grade {grade}")
        if grade != routed_grade:
            print(f"Route delays are those of the grade {routed_grade} run.")
        print("\nASSUMED FIGURES (ns, on-chip ones at grade 8 and the slow corner)")
        for key, (value, reason) in {**ON_CHIP, **BOARD_AND_PARTS}.items():
            print(f"  {value:8.3f}  {key}: {reason}")
        print()
        phase = sdram(budget)
        print(f"SDRAM clock {phase:.3f} ns after mem_clk")

        for port in ("eth0", "eth1"):
            centred_input(budget, "RGMII", f"{port}_rxc",
                          [(f"{port}_rxd", index) for index in range(4)] + [(f"{port}_rx_ctl", None)],
                          "CLK", "IDDRX1F", "LVCMOS25", "rgmii_valid", "rgmii_board_skew")
            ddr_output(budget, "RGMII", f"{port}_txc",
                       [(f"{port}_txd", index) for index in range(4)] + [(f"{port}_tx_ctl", None)],
                       "ODDRX1F", "TXC", "LVCMOS25", False,
                       [("PHY window before TXC", "assumed", part("rgmii_tx_window")),
                        ("PHY window after TXC", "assumed", part("rgmii_tx_window"))],
                       [("skew of eth_tx_clk within the bank", "assumed", lambda c: c.assumed("bank_skew")),
                        ("board skew", "assumed", lambda c: part("rgmii_board_skew"))])

        centred_input(budget, "Modem link", "mdm_rx_clk", [("mdm_rx_lane", index) for index in range(4)],
                      "ECLK", "IDDRX2F", "LVDS", "modem_valid", "modem_board_skew")
        offset = ddr_output(budget, "Modem link", "mdm_tx_clk", [("mdm_tx_lane", index) for index in range(4)],
                            "ODDRX2F", "forwarded clock", "LVDS", True,
                            [("modem setup", "assumed", -part("modem_setup")),
                             ("modem hold", "assumed", -part("modem_hold"))],
                            [("skew of the two edge clocks", "assumed", lambda c: c.assumed("edge_skew")),
                             ("PLL jitter and phase error", "assumed", lambda c: part("pll_error")),
                             ("board skew", "assumed", lambda c: part("modem_board_skew"))])
        print(f"forwarded modem clock {offset:.3f} ns after the data")
        sampled_pins(budget)
    except BudgetError as error:
        print(f"io_budget: {error}", file=sys.stderr)
        return 1
    except (KeyError, ValueError, TypeError) as error:
        print(f"io_budget: unexpected routed design ({type(error).__name__}: {error})", file=sys.stderr)
        return 1

    if arguments.tables:
        print_tables(budget.results)
    negative = 0
    for interface, check, pin, margin, corner, terms in budget.results:
        print(f"\n{interface}: {check} (worst {pin}, {corner} corner)")
        for text, source, value in terms:
            print(f"  {value:+9.3f}  {text} [{source}]")
        print(f"  {margin:+9.3f}  margin{'  NEGATIVE' if margin < 0 else ''}")
        negative += margin < 0

    print("\nSUMMARY")
    for interface, check, pin, margin, corner, _ in budget.results:
        print(f"  {margin:+8.3f} ns  {interface}: {check} ({pin}, {corner})")
    if negative:
        print(f"io_budget: {negative} negative margin{'s' if negative > 1 else ''}", file=sys.stderr)
        return 1
    print("io_budget: every margin positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
