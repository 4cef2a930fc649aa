import json
import re
import sys

sys.path.insert(0, "flow")
from pincheck import DEFAULT_IODB, DEFAULT_PACKAGE, PLL_INPUTS
from pin_table import EDGE_CLOCKS

PAD = re.compile(r"^X(\d+)/Y(\d+)/JPADDI([A-D])_PIO$")

# Wires of the dedicated paths: CLKI <- PLLCSOUT <- CLKn_PLLREFCS <- REFCLKn <- JREFCLKn_m <- pad, and
# ECLKI <- ECLKIn <- G_JPCLKTbn <- JINCK <- JPADDI <- pad. Every other wire leads into general routing.
PLL_PATH = re.compile(r"/(PLLCSOUT_PLLREFCS|CLK\d_PLLREFCS|REFCLK\d|JREFCLK\d_\d)$")
EDGE_PATH = re.compile(r"/(J?ECLKI\d|G_JPCLKT\d\d|JINCK|JPADDI)$")

database = json.load(open(DEFAULT_IODB))
metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
in_package = {(p["col"], p["row"], p["pio"]): name for name, p in database["packages"][DEFAULT_PACKAGE].items()}


def pads_behind(wire, path):
    """Package pins, with their functions, whose pads reach wire over the wires that path matches."""
    found = {}
    for pip in ctx.getPipsUphill(wire):
        source = ctx.getPipSrcWire(pip)
        match = PAD.match(str(source))
        if match:
            place = (int(match.group(1)), int(match.group(2)), match.group(3))
            found[in_package.get(place, "unbonded")] = metadata[place].get("function", "")
        elif path.search(str(source)):
            found.update(pads_behind(source, path))
    return found


faults = []

# PLL REFERENCE INPUTS
reach = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "EHXPLLL":
        reach[bel.split("/")[-1]] = pads_behind(ctx.getBelPinWire(bel, "CLKI"), PLL_PATH)

owners = {}
for site, pins in sorted(reach.items()):
    print(f"clock_inputs: {site} <- " + ", ".join(f"{pin} ({function})" for pin, function in sorted(pins.items())))
    for pin in pins:
        owners.setdefault(pin, []).append(site)
    if site not in PLL_INPUTS:
        faults.append(f"{site} is missing from PLL_INPUTS")
    elif set(pins.values()) != PLL_INPUTS[site]:
        faults.append(f"{site}: the chip database gives {sorted(pins.values())}, "
                      f"PLL_INPUTS gives {sorted(PLL_INPUTS[site])}")
for pin, sites in sorted(owners.items()):
    if len(sites) > 1:
        faults.append(f"pin {pin} reaches {' and '.join(sites)}")
for site in sorted(set(PLL_INPUTS) - set(reach)):
    faults.append(f"PLL_INPUTS names {site}, which the device does not have")

# EDGE CLOCK INPUTS
edge_banks = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "ECLKSYNCB" and "_BK" in bel:
        for pin in pads_behind(ctx.getBelPinWire(bel, "ECLKI"), EDGE_PATH):
            edge_banks.setdefault(pin, set()).add(int(bel.split("_BK")[-1]))

for place, pin in sorted(in_package.items(), key=lambda item: item[1]):
    meta = metadata[place]
    if not meta.get("function", "").startswith("PCLKT"):
        continue
    expected = set(EDGE_CLOCKS.get(meta["bank"], ()))
    found = edge_banks.get(pin, set())
    print(f"clock_inputs: {pin} ({meta['function']}) reaches the edge clocks of banks {sorted(found) or 'none'}")
    if found != expected:
        faults.append(f"{pin} reaches the edge clocks of banks {sorted(found)}, EDGE_CLOCKS gives {sorted(expected)}")

for fault in faults:
    print(f"clock_inputs: FAULT {fault}")
print(f"clock_inputs: {len(reach)} PLL sites, {len(edge_banks)} edge clock inputs, {len(faults)} faults")
if faults:
    raise RuntimeError("the clock input tables differ from the chip database")
