#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_PACKAGE = "CABGA381"

# BANK PLAN
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}

# Port name patterns and the banks the plan gives them, first match wins.
INTERFACES = [
    (r"line_\w+\[([0-5])\]$", {0}, "line ports 0 to 5"),
    (r"line_\w+\[([67])\]$", {1, 2}, "line ports 6 and 7"),
    (r"line_\w+\[(8|9|1[0-5])\]$", {3}, "line ports 8 to 15"),
    (r"sdram_", {1, 2}, "SDRAM"),
    (r"eth0_", {6}, "RGMII PHY 0"),
    (r"eth1_", {7}, "RGMII PHY 1"),
    (r"eth_md(c|io)$", {6}, "PHY management"),
    (r"mdm_tx_", {6}, "modem transmit"),
    (r"mdm_rx_", {7}, "modem receive"),
    (r"ref_clk$", {6}, "reference clock of PLL B"),
    (r"ref_clk_a$", {7}, "reference clock of PLL A"),
    (r"(host_|board_reset_n$)", {8}, "host and board reset"),
]

CLOCK_INPUTS = {"eth0_rxc", "eth1_rxc", "mdm_rx_clk"}

# PLL REFERENCES
# Each reference port and the PLL site that clock_reset gives its PLL.
REFERENCES = {"ref_clk": "EHXPLL_LL", "ref_clk_a": "EHXPLL_UL"}

# Pin functions whose pad drives the reference mux of each PLL site on its own input wires (JREFCLK),
# as listed by the nextpnr chip database of the LFE5U-85F. No pad reaches two sites. From any other
# pin the reference crosses general or global routing.
PLL_INPUTS = {
    "EHXPLL_UL": {"ULC_GPLL0T_IN", "ULC_GPLL1T_IN", "PCLKT7_0", "PCLKT7_1", "PCLKT0_0", "PCLKT0_1"},
    "EHXPLL_UR": {"URC_GPLL0T_IN", "URC_GPLL1T_IN", "PCLKT2_0", "PCLKT2_1", "PCLKT1_0", "PCLKT1_1"},
    "EHXPLL_LL": {"LLC_GPLL0T_IN", "PCLKT6_0", "PCLKT6_1"},
    "EHXPLL_LR": {"LRC_GPLL0T_IN", "PCLKT3_0", "PCLKT3_1"},
}

# Pins a quad SPI configuration flash (or a second flash on D4/D5) needs after power-up. A pin's
# function lists its names between slashes, and CSSPIN is not the first of R2's.
FLASH_FUNCTIONS = {"CSSPIN", "D0", "D1", "D2", "D3", "D4", "D5"}


def flash_pin(place):
    return place["bank"] == 8 and bool(FLASH_FUNCTIONS & set(place["function"].split("/")))

SINGLE_ENDED_VCCIO = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}
DIFFERENTIAL = {"LVDS", "SUBLVDS", "MLVDS25", "LVPECL33", "BLVDS25", "SLVS"}


def load_package(iodb_path, package):
    try:
        database = json.loads(Path(iodb_path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"pincheck: cannot read the Trellis database {iodb_path}: {error}")
    if package not in database["packages"]:
        raise SystemExit(f"pincheck: package {package} is not in {iodb_path}")
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    max_col = max(m["col"] for m in database["pio_metadata"])
    max_row = max(m["row"] for m in database["pio_metadata"])
    for name, place in database["packages"][package].items():
        meta = metadata.get((place["col"], place["row"], place["pio"]))
        if meta is None:
            raise SystemExit(f"pincheck: pin {name} has no PIO metadata in {iodb_path}")
        if place["row"] == 0:
            side = "top"
        elif place["row"] == max_row:
            side = "bottom"
        elif place["col"] == 0:
            side = "left"
        elif place["col"] == max_col:
            side = "right"
        else:
            side = "inner"
        pins[name] = {
            "bank": meta["bank"], "function": meta.get("function", ""), "side": side,
            "col": place["col"], "row": place["row"], "pio": place["pio"],
        }
    by_site = {(p["col"], p["row"], p["pio"]): name for name, p in pins.items()}
    return pins, by_site


def parse_top(path):
    """Return {bit name: direction} for the ANSI port list of the top module."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)^\);", text, re.S | re.M)
    if not header:
        return None, [f"{path}: no module header found"]
    ports, faults = {}, []
    declaration = re.compile(
        r"(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$")
    for number, raw in enumerate(header.group(3).splitlines(), 1):
        line = re.sub(r"//.*", "", raw).strip()
        if not line:
            continue
        match = declaration.match(line)
        if not match:
            faults.append(f"{path}: cannot parse port line '{raw.strip()}'")
            continue
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports, faults


def parse_lpf(path):
    locate, iobuf, frequency, banks, faults = {}, {}, {}, {}, []
    pending, start = "", 1
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = re.sub(r"(#|//).*", "", raw)
        if not pending.strip():
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            words = statement.split()
            if words:
                faults += parse_statement(words, start, statement.strip(),
                                          locate, iobuf, frequency, banks)
            start = number
    if pending.strip():
        faults.append(f"lpf line {start}: statement without ';': '{pending.strip()}'")
    return locate, iobuf, frequency, banks, faults


def parse_statement(words, number, text, locate, iobuf, frequency, banks):
    unquote = lambda word: word.strip('"')
    verb = words[0]
    if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
        port, pin = unquote(words[2]), unquote(words[4])
        if port in locate:
            return [f"lpf line {number}: port {port} is located twice"]
        locate[port] = (pin, number)
        return []
    if verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
        settings = dict(word.split("=", 1) for word in words[3:] if "=" in word)
        if len(settings) != len(words) - 3:
            return [f"lpf line {number}: cannot parse '{text}'"]
        iobuf.setdefault(unquote(words[2]), {}).update(settings)
        return []
    if verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET") \
            and words[4].upper() in ("MHZ", "KHZ", "HZ") and re.fullmatch(r"[\d.]+", words[3]):
        if words[1] == "PORT":
            frequency[unquote(words[2])] = float(words[3])
        return []
    if verb == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4] == "V" \
            and words[1].isdigit() and re.fullmatch(r"[\d.]+", words[3]):
        banks[int(words[1])] = float(words[3])
        return []
    if verb in ("SYSCONFIG", "BLOCK") and len(words) >= 2:
        return []
    return [f"lpf line {number}: cannot parse '{text}'"]


def check(pins, by_site, ports, locate, iobuf, frequency, banks):
    faults = []

    # EVERY PORT CONSTRAINED
    for port in sorted(ports):
        if port not in locate:
            faults.append(f"port {port} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            faults.append(f"port {port} has no IOBUF IO_TYPE")
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            faults.append(f"LPF constrains {port}, which is not a port of the top level")

    # PINS IN THE PACKAGE, ONE PORT EACH
    owner = {}
    for port, (pin, number) in sorted(locate.items()):
        if pin not in pins:
            faults.append(f"lpf line {number}: pin {pin} of {port} is not a pin of the package")
            continue
        if pin in owner:
            faults.append(f"pin {pin} is used by both {owner[pin]} and {port}")
        owner[pin] = port
    placed = {port: pins[pin] for port, (pin, _) in locate.items() if pin in pins and port in ports}

    # BANK AND SIDE OF EACH INTERFACE
    for port, pin in sorted(placed.items()):
        for pattern, allowed, label in INTERFACES:
            if re.match(pattern, port):
                sides = {BANK_SIDE[bank] for bank in allowed}
                if pin["bank"] not in allowed or pin["side"] not in sides:
                    faults.append(
                        f"port {port} ({label}) is on pin {locate[port][0]} in bank {pin['bank']} "
                        f"on the {pin['side']} side, the plan allows banks "
                        f"{sorted(allowed)} on the {'/'.join(sorted(sides))} side")
                break
        else:
            faults.append(f"port {port} belongs to no interface of the plan")

    # BANK VOLTAGES
    needed = {}
    for port, pin in sorted(placed.items()):
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        if io_type in SINGLE_ENDED_VCCIO:
            needed.setdefault(pin["bank"], {}).setdefault(SINGLE_ENDED_VCCIO[io_type], port)
        elif io_type in DIFFERENTIAL:
            if ports[port] != "input":
                needed.setdefault(pin["bank"], {}).setdefault(2.5, port)
        elif io_type is not None:
            faults.append(f"port {port} has IO_TYPE {io_type}, which the check does not know")
    for bank, volts in sorted(needed.items()):
        if len(volts) > 1:
            listing = ", ".join(f"{v} V for {p}" for v, p in sorted(volts.items()))
            faults.append(f"bank {bank} needs two VCCIO ({listing})")
        if bank not in banks:
            faults.append(f"bank {bank} is used but the LPF gives no BANK {bank} VCCIO")
        for volt, port in volts.items():
            if bank in banks and banks[bank] != volt:
                faults.append(f"bank {bank} is set to {banks[bank]} V but {port} needs {volt} V")
    for bank, volt in sorted(banks.items()):
        if BANK_VCCIO.get(bank) != volt:
            faults.append(f"bank {bank} is set to {volt} V, the plan says {BANK_VCCIO.get(bank)} V")

    # CLOCK INPUTS ON PCLK PINS, REFERENCES ON THEIR PLL INPUTS
    clocks = (CLOCK_INPUTS & set(ports)) | (set(REFERENCES) & set(ports)) | set(frequency)
    for port in sorted(clocks):
        function = placed[port]["function"] if port in placed else ""
        if port in ports and ports[port] != "input":
            faults.append(f"clock {port} has a FREQUENCY but is not an input")
        elif port not in placed:
            continue
        elif port in REFERENCES and function not in PLL_INPUTS[REFERENCES[port]]:
            faults.append(f"reference {port} is on pin {locate[port][0]} ({function or 'no special function'}), "
                          f"which has no dedicated path to {REFERENCES[port]}")
        elif port not in REFERENCES and not function.startswith("PCLKT"):
            faults.append(f"clock input {port} is on pin {locate[port][0]} "
                          f"({function or 'no special function'}), not a PCLKT pin")

    # DIFFERENTIAL PAIRS
    for port, pin in sorted(placed.items()):
        if iobuf.get(port, {}).get("IO_TYPE") not in DIFFERENTIAL:
            continue
        name = locate[port][0]
        if ports[port] != "input" and (pin["pio"] != "A" or pin["side"] not in ("left", "right")):
            faults.append(f"transmit pair {port} on pin {name} (PIO {pin['pio']}, {pin['side']} side) "
                          f"is not a true LVDS A/B pair")
        if pin["pio"] not in ("A", "C"):
            faults.append(f"differential port {port} is on the complement pin {name}")
            continue
        complement = by_site.get((pin["col"], pin["row"], chr(ord(pin["pio"]) + 1)))
        if complement is None:
            faults.append(f"differential port {port} on pin {name} has no complement pin in the package")
        elif complement in owner:
            faults.append(f"complement pin {complement} of {port} is also used by {owner[complement]}")

    # CONFIGURATION FLASH PINS
    for port, pin in sorted(placed.items()):
        if flash_pin(pin):
            faults.append(f"port {port} is on pin {locate[port][0]} ({pin['function']}), "
                          f"which the configuration flash uses")
    return faults, owner


def bank_summary(pins, owner, iobuf, ports):
    rows = []
    for bank in sorted({p["bank"] for p in pins.values()}):
        total = sum(1 for p in pins.values() if p["bank"] == bank)
        used = sum(1 for name in owner if pins[name]["bank"] == bank)
        used += sum(1 for name, port in owner.items() if pins[name]["bank"] == bank
                    and iobuf.get(port, {}).get("IO_TYPE") in DIFFERENTIAL)
        rows.append((bank, used, total))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check an ECP5 pin plan against the Trellis database.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True, help="SystemVerilog file of the top module")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--package", default=DEFAULT_PACKAGE)
    args = parser.parse_args()

    pins, by_site = load_package(args.iodb, args.package)
    ports, faults = parse_top(args.top)
    if ports is None:
        ports = {}
    locate, iobuf, frequency, banks, lpf_faults = parse_lpf(args.lpf)
    faults += lpf_faults
    plan_faults, owner = check(pins, by_site, ports, locate, iobuf, frequency, banks)
    faults += plan_faults

    for fault in faults:
        print(f"pincheck: FAULT {fault}")
    for bank, used, total in bank_summary(pins, owner, iobuf, ports):
        print(f"pincheck: bank {bank} uses {used} of {total} pins")
    used = sum(row[1] for row in bank_summary(pins, owner, iobuf, ports))
    print(f"pincheck: {len(ports)} port bits on {used} of {len(pins)} pins, {len(faults)} faults")
    return 1 if faults or not ports else 0


if __name__ == "__main__":
    sys.exit(main())
