import re

DEDICATED = re.compile(r"/(J?PADDI[A-D]_PIO|JREFCLK\d_\d|REFCLK\d|CLK\d_PLLREFCS|PLLCSOUT_PLLREFCS|CLKI_PLL)$")


# The binding's iterators work only in plain for statements, not in comprehensions.
def listed(items):
    found = []
    for item in items:
        found.append(item)
    return found


def route_back(net, sink):
    """Wires from the driver to sink, following the pips that nextpnr bound to the net."""
    binding = {}
    for wire, pip_map in net.wires:
        binding[str(wire)] = pip_map.pip
    chain = [sink]
    wire = sink
    for _ in range(200):
        pip = binding.get(str(wire))
        if pip is None:
            break
        wire = ctx.getPipSrcWire(pip)
        chain.append(wire)
    return [str(w) for w in reversed(chain)], len(binding)


faults = []
plls = sorted((name, cell) for name, cell in listed(ctx.cells) if cell.type == "EHXPLLL")
if not plls:
    faults.append("the design has no EHXPLLL")

# REFERENCE PATHS
for name, cell in plls:
    net = cell.ports["CLKI"].net
    if net is None:
        faults.append(f"{name} has no reference")
        continue
    driver = net.driver.cell
    pad = driver.attrs["LOC"] if driver is not None and "LOC" in driver.attrs else "?"
    sink = ctx.getBelPinWire(cell.bel, "CLKI")
    chain, bound = route_back(net, sink)
    general = [wire for wire in chain if not DEDICATED.search(wire)]
    delay = max((ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) for user in listed(net.users)
                 if user.cell.name == cell.name), default=0.0)
    print(f"reference_route: {name} at {cell.bel} takes {net.name} from pin {pad}, route delay {delay:.3f} ns")
    print("reference_route:   " + " -> ".join(chain))
    feedback = cell.ports["CLKFB"].net
    if feedback is not None:
        loop, _ = route_back(feedback, ctx.getBelPinWire(cell.bel, "CLKFB"))
        print(f"reference_route:   feedback {feedback.name}: " + " -> ".join(loop))
    if bound == 0:
        faults.append(f"{net.name} to {name} is not routed")
    elif general:
        faults.append(f"{net.name} reaches {name} over general routing ({len(general)} wires, first {general[0]})")
    elif driver is None or driver.type != "TRELLIS_IO":
        faults.append(f"{net.name} to {name} is not driven by a pin")

# PLL OUTPUTS AND CLOCK DELAYS AT THE I/O CELLS
# A promoted clock passes a DCCA, so its delay is the PLL-to-DCCA route plus the route after it.
def delays(net):
    found = []
    for user in listed(net.users):
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        if user.cell.type == "DCCA" and user.cell.ports["CLKO"].net is not None:
            found += [(cell, delay + after) for cell, after in delays(user.cell.ports["CLKO"].net)]
        else:
            found.append((user.cell, delay))
    return found


def clock_path(net):
    """Wires from a PLL output to the first I/O cell it clocks, through a DCCA where there is one."""
    users = sorted(listed(net.users), key=lambda user: (user.cell.type != "DCCA", "IOLOGIC" not in user.cell.type,
                                                        user.cell.name))
    if not users:
        return []
    user = users[0]
    chain, _ = route_back(net, ctx.getBelPinWire(user.cell.bel, user.port))
    if user.cell.type == "DCCA" and user.cell.ports["CLKO"].net is not None:
        chain += ["(" + user.cell.bel + ")"] + clock_path(user.cell.ports["CLKO"].net)
    else:
        chain.append("(" + user.cell.name + ")")
    return chain


for name, cell in plls:
    for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None:
            continue
        if len(listed(net.users)) and not len(listed(net.wires)):
            faults.append(f"{net.name} from {name} {port} has loads but no routing")
            continue
        loads = delays(net)
        line = f"reference_route: {name} {port} {net.name}: {len(loads)} loads"
        if loads:
            line += f", route delay {min(d for _, d in loads):.3f} to {max(d for _, d in loads):.3f} ns"
        io_cells = [d for load, d in loads if "IOLOGIC" in load.type]
        if io_cells:
            line += f", at {len(io_cells)} I/O cells {min(io_cells):.3f} to {max(io_cells):.3f} ns"
        print(line)
        print("reference_route:   " + " -> ".join(clock_path(net)))

for fault in faults:
    print(f"reference_route: FAULT {fault}")
print(f"reference_route: {len(plls)} PLLs, {len(faults)} faults")
if faults:
    raise RuntimeError("PLL reference or output routing")
