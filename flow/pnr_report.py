#!/usr/bin/env python3
# Summarize a place-and-route run: status, fmax per clock, utilization, and the LUTs per unit.
import json
import os
import re
import sys

# Units by instance path in the flat netlist; a cell belongs to the first prefix its name starts with.
UNITS = [
    ("E1/DS1 framers, with the 16 line ingress ports", ["core.framers.", "core.map.port["], 7200, 0),
    ("Mapper and demapper with profile tables", ["core.map.", "core.table_unit.", "core.demap."], 7000, 12),
    ("Elastic buffers with clock recovery", ["core.recovery."], 17600, 64),
    ("Gigabit MACs over RGMII", ["ethernet.receive[", "ethernet.transmit[", "ethernet.management.", "eth0_pads.",
                                "eth1_pads."], 4000, 12),
    ("Classifier, queues, SDRAM controller", ["ethernet.", "sdram."], 4800, 24),
    ("Modem link, both directions", ["core.link_tx.", "core.link_rx.", "core.control.", "modem_tx.", "modem_rx."],
     2400, 8),
    ("Host bus, counters, handshake", ["core.host.", "core.recovery_events.", "core.frame_events.",
                                       "core.control_events.", "core.link_counts."], 2600, 4),
    ("Clocking, resets and glue", [""], 0, 0),
]
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 0}


def unit_table(netlist_path):
    netlist = json.load(open(netlist_path))
    cells = netlist["modules"]["downpour_top"]["cells"]
    sums = [{"lut": 0, "ff": 0, "bram": 0, "lutram": 0} for _ in UNITS]
    for name, cell in cells.items():
        for index, (_, prefixes, _, _) in enumerate(UNITS):
            if any(name.startswith(prefix) for prefix in prefixes):
                kind = cell["type"]
                sums[index]["lut"] += LUT_WEIGHT.get(kind, 0)
                sums[index]["ff"] += kind == "TRELLIS_FF"
                sums[index]["bram"] += kind == "DP16KD"
                sums[index]["lutram"] += kind == "TRELLIS_DPR16X4"
                break
    print("| Unit | LUT4 (2 per CCU2C) | FF | DP16KD | DPR16X4 | Customer LUTs | Customer block RAMs |")
    print("|---|---|---|---|---|---|---|")
    for (title, _, budget_luts, budget_bram), total in zip(UNITS, sums):
        print(f"| {title} | {total['lut']:,} | {total['ff']:,} | {total['bram']} | {total['lutram']} "
              f"| {budget_luts:,} | {budget_bram} |")
    print("\nLUTs by instance name are approximate, because Yosys names some cells after the net they drive.")


def seed_summary(directory, seed):
    status_path = os.path.join(directory, f"status-{seed}")
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    report_path = os.path.join(directory, f"report-{seed}.json")
    print(f"\nseed {seed}: nextpnr exit status {status}")
    diverged_path = os.path.join(directory, f"diverged-{seed}")
    if os.path.exists(diverged_path):
        print(f"  static placer stopped after 2,000 iterations, last {open(diverged_path).read().strip()}")
    stopped_path = os.path.join(directory, f"stopped-{seed}")
    if os.path.exists(stopped_path):
        print(f"  stopped at the flow's time bound, last {open(stopped_path).read().strip()}")
        return False
    if not os.path.exists(report_path):
        print("  no report")
        return False
    report = json.load(open(report_path))
    met = status == "0"
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved, constraint = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= constraint else "MISSED"
        met = met and achieved >= constraint
        print(f"  {clock}: {achieved:.1f} MHz against {constraint:.1f} MHz, {verdict}")
    for path in report.get("critical_paths", []):
        steps = path["path"]
        if not steps or "$glbnet$" not in path["from"] + path["to"]:
            continue
        delay = sum(step["delay"] for step in steps)
        print(f"  worst {path['from']} -> {path['to']}: {delay:.2f} ns, "
              f"{steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
        used = report.get("utilization", {}).get(kind)
        if used:
            print(f"  {kind}: {used['used']} of {used['available']}")
    return met


def main():
    directory, seeds = sys.argv[1], sys.argv[2:]
    netlist = os.path.join(os.path.dirname(directory), "top.json")
    if not os.path.exists(netlist):
        sys.exit(f"missing {netlist}")
    unit_table(netlist)
    results = [seed_summary(directory, seed) for seed in seeds]
    print(f"\n{sum(results)} of {len(seeds)} seeds met every clock")
    sys.exit(0 if results and results[0] and any(results[1:] or [True]) else 1)


if __name__ == "__main__":
    main()
