#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time

from hold_check import CLOCK_BUFFERS, CLOCK_PINS, PAD_SIDE, SDF_LINES, CheckError, Netlist, check_same_run, read_sdf, unescape

# Agreement with nextpnr's worst path, whichever is wider
TOLERANCE_SHARE = 0.02
TOLERANCE_NS = 0.2

# nextpnr log lines
ROUTED = re.compile(r"Info: (Routing complete|Router2 time)")
SECTION = re.compile(r"Info: Critical path report for clock '(.+)' \((posedge|negedge) -> (posedge|negedge)\):$")
STEP = re.compile(r"Info: +(\S+) +(-?\d+\.\d+) +(-?\d+\.\d+) (Source|Net) (\S+)")
FOLLOW = re.compile(r"Info: +(type +curr +total +name|Sink \S+|Defined in:|\S+)$")
SUMMARY = re.compile(r"Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")
FREQUENCY = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock +'(.+)': (\d+\.\d+) MHz "
                       r"\((?:PASS|FAIL) at (\d+\.\d+) MHz\)$")
MODELLED_STEPS = {"clk-to-q", "routing", "logic", "setup"}


def read_setup(path):
    """Setup figure (ps), clock pin and clock edge of every register input.

    The SDF reader of the hold check keeps only the hold figures, so the SDF is read a second time for these.
    """
    patterns = dict(SDF_LINES)
    setups = {}
    cell = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("(INSTANCE"):
                cell = unescape(patterns["instance"].match(line).group(1).strip())
            elif line.startswith("(SETUPHOLD"):
                match = patterns["setuphold"].match(line)
                if not match:
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line[:120]))
                data, edge, clock = match.group(1), match.group(2), match.group(3)
                setup = max(int(value) for value in match.groups()[3:6])
                previous = setups.get((cell, data))
                if previous and previous[:2] != (clock, edge):
                    raise CheckError("%s.%s has setup checks on %s %s and %s %s"
                                     % (cell, data, previous[1], previous[0], edge, clock))
                setups[(cell, data)] = (clock, edge, max(setup, previous[2] if previous else setup))
    return setups


def read_log(path):
    """nextpnr's worst path of each clock after routing: edges, delay (ns), start and end pins."""
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    routed = [number for number, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        raise CheckError("%s: routing never ended, so the log holds no routed timing" % path)
    sections = {}
    targets = {}
    number = routed[-1]
    while number < len(lines):
        frequency = FREQUENCY.match(lines[number])
        if frequency:
            targets[frequency.group(1)] = float(frequency.group(3))
        header = SECTION.match(lines[number])
        number += 1
        if not header:
            continue
        steps = []
        while True:
            if number >= len(lines):
                raise CheckError("%s: critical path report of %s ends early" % (path, header.group(1)))
            line = lines[number]
            number += 1
            step = STEP.match(line)
            if step:
                steps.append((step.group(1), float(step.group(3)), step.group(5)))
            elif SUMMARY.match(line):
                break
            elif not FOLLOW.match(line):
                raise CheckError("%s:%d: unparsed line in the critical path report of %s: %s"
                                 % (path, number, header.group(1), line[:120]))
        if not steps:
            raise CheckError("%s: critical path report of %s has no steps" % (path, header.group(1)))
        unknown = {step[0] for step in steps} - MODELLED_STEPS
        if unknown:
            raise CheckError("%s: critical path of %s has %s steps, which this report does not model"
                             % (path, header.group(1), ", ".join(sorted(unknown))))
        sections[header.group(1)] = (header.group(2), header.group(3), steps[-1][1], steps[0][2], steps[-1][2])
    return sections, targets


def main():
    parser = argparse.ArgumentParser(description="Worst setup endpoints of each clock of a routed ECP5 run")
    parser.add_argument("directory")
    parser.add_argument("seed")
    parser.add_argument("--count", type=int, default=30, help="endpoints per clock (default %(default)s)")
    parser.add_argument("--grade", choices=("7", "8"), default="8")
    arguments = parser.parse_args()
    if arguments.count < 1:
        parser.error("--count must be at least 1")
    try:
        return report(arguments.directory, arguments.seed, arguments.count, arguments.grade)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("ERROR: %s" % error, file=sys.stderr)
        return 1


def report(directory, seed, count, grade):
    started = time.time()

    # FILES
    routed = os.path.join(directory, "routed-%s.json" % seed)
    delays = os.path.join(directory, "top-%s.sdf" % seed)
    summary = os.path.join(directory, "report-%s.json" % seed)
    log = os.path.join(directory, "pnr-%s.log" % seed)
    for path in (routed, delays, summary, log):
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)

    # SPEED GRADE
    # nextpnr writes its settings at the head of the routed netlist, ahead of the cells, so only the head is read.
    with open(routed) as handle:
        head = handle.read(1 << 16)
    match = re.search(r'"arch\.speed": "(\d+)"', head)
    if not match:
        raise CheckError("%s: no arch.speed setting at its head" % routed)
    if match.group(1) != grade:
        raise CheckError("%s was routed for grade %s, not grade %s" % (routed, match.group(1), grade))

    # PERIODS
    # The report gives every constrained clock, the PLL outputs too, while the LPF carries only the pin clocks.
    # Each is checked against the target in nextpnr's log below.
    with open(summary) as handle:
        constraints = json.load(handle).get("fmax", {})
    if not constraints:
        raise CheckError("%s has no clock section" % summary)
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in constraints.items()}

    # NEXTPNR CRITICAL PATHS
    critical, targets = read_log(log)
    for clock in constraints:
        if clock not in critical:
            raise CheckError("%s has no routed critical path report for clock %s" % (log, clock))
        if clock not in targets:
            raise CheckError("%s has no routed maximum frequency line for clock %s" % (log, clock))
        if abs(targets[clock] - constraints[clock]["constraint"]) > 0.01:
            raise CheckError("clock %s is constrained to %.3f MHz in %s and to %.2f MHz in %s"
                             % (clock, constraints[clock]["constraint"], summary, targets[clock], log))
        if critical[clock][:2] != ("posedge", "posedge"):
            raise CheckError("nextpnr's worst path of %s is %s -> %s, and only rising edge paths are timed here"
                             % ((clock,) + critical[clock][:2]))

    # DELAYS AND NETLIST
    arcs, paths, _, types = read_sdf(delays)
    setups = read_setup(delays)
    netlist = Netlist(routed)
    check_same_run(netlist, arcs, types)
    clock_pins = collections.defaultdict(set)
    for (cell, _), (clock, _, _) in setups.items():
        clock_pins[cell].add(clock)
    for cell, cell_paths in paths.items():
        clock_pins[cell] |= {source for (source, _) in cell_paths if source in CLOCK_PINS}

    # TIMING GRAPH
    index = {}
    pins = []

    def node(pin):
        if pin not in index:
            index[pin] = len(pins)
            pins.append(pin)
        return index[pin]

    # nextpnr gives the pad side outputs of an I/O cell (INDD) a clock-to-output time, which makes a false
    # 0.6 ns path back into the cell's own DI. They carry pin data, so they launch nothing here.
    graph = collections.defaultdict(list)
    fanin = collections.Counter()
    launches = []
    for cell, cell_paths in paths.items():
        if types[cell] in CLOCK_BUFFERS:
            continue
        parameters = netlist.cells[cell]["parameters"]
        for (source, target), (_, late) in cell_paths.items():
            if netlist.net((cell, target)) is None or target in PAD_SIDE:
                continue
            if source in clock_pins[cell]:
                edge = "negedge" if parameters.get(source + "MUX") == "INV" else "posedge"
                launches.append(((cell, source), node((cell, target)), late, edge))
            elif netlist.net((cell, source)) is not None:
                graph[node((cell, source))].append((node((cell, target)), late))
                fanin[node((cell, target))] += 1
    for sink, (source, _, late) in arcs.items():
        if sink[1] in clock_pins[sink[0]] or netlist.constant(netlist.net(sink) or -1):
            continue
        graph[node(source)].append((node(sink), late))
        fanin[node(sink)] += 1

    # LATEST ARRIVALS
    # Kept per launch clock net and edge, each with the pin it came from. The clock network counts as zero
    # delay, as it does in nextpnr's own analysis and in the SDF's primary network arcs.
    arrivals = [None] * len(pins)
    for clock_pin, output, late, edge in launches:
        key = (netlist.net(clock_pin), edge)
        here = arrivals[output] or {}
        if key not in here or late > here[key][0]:
            here[key] = (late, None)
        arrivals[output] = here
    order = [pin for pin in range(len(pins)) if fanin[pin] == 0]
    visited = 0
    while order:
        current = order.pop()
        visited += 1
        here = arrivals[current]
        for target, delay in graph.get(current, ()):
            if here:
                there = arrivals[target]
                if there is None:
                    there = arrivals[target] = {}
                for key, (value, _) in here.items():
                    entry = there.get(key)
                    if entry is None or value + delay > entry[0]:
                        there[key] = (value + delay, current)
            fanin[target] -= 1
            if fanin[target] == 0:
                order.append(target)
    if visited != len(pins):
        raise CheckError("combinational loop: %d pins never reached" % (len(pins) - visited))

    # ENDPOINTS
    # Each endpoint cell keeps its worst input, so a block RAM or a register counts once.
    worst = collections.defaultdict(dict)
    other_clock = falling = 0
    for (cell, data), (clock, edge, setup) in setups.items():
        bit = netlist.net((cell, data))
        if bit is None or netlist.constant(bit) or (cell, data) not in index:
            continue
        clock_bit = netlist.net((cell, clock))
        here = arrivals[index[(cell, data)]]
        if clock_bit is None or not here:
            continue
        for key in here:
            if key[0] != clock_bit:
                other_clock += 1
            elif key[1] != "posedge" or edge != "posedge":
                falling += 1
        if edge != "posedge" or (clock_bit, "posedge") not in here:
            continue
        delay = here[(clock_bit, "posedge")][0] + setup
        endpoints = worst[clock_bit]
        if cell not in endpoints or delay > endpoints[cell][0]:
            endpoints[cell] = (delay, data, setup)

    # REPORT
    names = {netlist.name.get(bit, "?"): bit for bit in worst}
    for clock in sorted(set(names) ^ set(periods)):
        if clock in periods:
            raise CheckError("clock %s of %s has no same-clock register path here" % (clock, summary))
        raise CheckError("clock %s times register paths but has no constraint in %s" % (clock, summary))
    print("Worst setup endpoints of %s with the delays of %s, grade %s, periods from %s, in ns"
          % (routed, delays, grade, summary))
    failures = []
    for clock in sorted(periods):
        print()
        _, _, nextpnr_delay, nextpnr_start, nextpnr_end = critical[clock]
        period = periods[clock]
        key = (names[clock], "posedge")
        ranked = sorted(worst[names[clock]].items(), key=lambda item: -item[1][0])
        found = ranked[0][1][0] / 1000
        difference = found - nextpnr_delay
        agrees = abs(difference) <= max(TOLERANCE_SHARE * nextpnr_delay, TOLERANCE_NS)
        print("%s: worst %.3f against nextpnr's %.2f (%s -> %s), difference %+.3f, %s; period %.3f, %d endpoints"
              % (clock, found, nextpnr_delay, nextpnr_start, nextpnr_end, difference,
                 "match" if agrees else "MISMATCH", period, len(ranked)))
        if not agrees:
            failures.append("worst path of %s is %.3f ns here and %.2f ns in %s" % (clock, found, nextpnr_delay, log))

        for rank, (cell, (delay, data, setup)) in enumerate(ranked[:count], 1):
            chain = [index[(cell, data)]]
            while arrivals[chain[-1]][key][1] is not None:
                chain.append(arrivals[chain[-1]][key][1])
            chain.reverse()
            cells = []
            largest = (0, None)
            for previous, current in zip(chain, chain[1:]):
                sink = pins[current]
                if arcs.get(sink, (None,))[0] == pins[previous] and arcs[sink][2] > largest[0]:
                    largest = (arcs[sink][2], netlist.name.get(netlist.net(sink), "?"))
            for pin in chain:
                arrival = arrivals[pin][key][0]
                if cells and cells[-1][0] == pins[pin][0]:
                    cells[-1] = (pins[pin][0], arrival)
                else:
                    cells.append((pins[pin][0], arrival))
            places = [netlist.location(name) for name, _ in cells]
            span = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in places for b in places)
            print("  %2d  %7.3f  slack %7.3f  %s -> %s.%s  span %d tiles  largest net %.3f %s"
                  % (rank, delay / 1000, period - delay / 1000, cells[0][0], cell, data, span, largest[0] / 1000,
                     largest[1]))
            for (name, arrival), (x, y) in zip(cells, places):
                print("        (%d,%d) %7.3f  %s" % (x, y, arrival / 1000, name))
            print("        setup %.3f" % (setup / 1000))

    print()
    print("%d endpoint arrivals from another clock are left to flow/crossings.py, %d from or to a falling edge"
          % (other_clock, falling))
    print("%.0f s" % (time.time() - started))
    for failure in failures:
        print("ERROR: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
