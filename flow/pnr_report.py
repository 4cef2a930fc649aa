#!/usr/bin/env python3
# Summarize a place-and-route run: status, fmax per clock, utilization, and the LUTs per unit.
import json
import os
import re
import sys

UNITS = [
    ("Mapper and demapper with profile tables", ["mapper", "demapper", "profile_table"], 7000, 12),
    ("Line ingress (framers not built)", ["line_ingress"], 7200, 0),
    ("Elastic buffers with clock recovery", ["recovery_channel"], 17600, 64),
    ("Gigabit MACs (stubs)", ["mac_stub", "rgmii_pads"], 4000, 12),
    ("Classifier, queues, SDRAM (stubs)", ["queue_stub", "sdram_pads"], 4800, 24),
    ("Modem link", ["mdm_link_tx", "mdm_link_rx", "link_control", "mdm_tx_phy", "mdm_rx_phy"], 2400, 8),
    ("Host bus, counters, handshake", ["host_unit"], 2600, 4),
    ("Clocking and resets", ["clock_reset"], 0, 0),
]
COUNTED = {"LUT4": "lut", "CCU2C": "carry", "TRELLIS_FF": "ff", "DP16KD": "bram", "TRELLIS_DPR16X4": "lutram",
           "PFUMX": "mux", "L6MUX21": "mux", "MULT18X18D": "mult"}


def read_units(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            current = modules.setdefault(header.group(1).lstrip("\\"), {})
            continue
        count = re.match(r"\s+(\d+)\s+(\S+)\s*$", line) or re.match(r"\s+(\S+)\s+(\d+)\s*$", line)
        if current is not None and count:
            number, kind = count.groups() if count.group(1).isdigit() else count.groups()[::-1]
            current[kind.lstrip("$\\")] = int(number)
    return modules


def subtree(modules, name, seen=()):
    total = {}
    for kind, number in modules.get(name, {}).items():
        base = re.sub(r"\$.*", "", kind)
        matches = [m for m in modules if m == kind or m.startswith(base + "$") or m == base]
        if kind in COUNTED:
            total[COUNTED[kind]] = total.get(COUNTED[kind], 0) + number
        elif matches and name not in seen:
            for child_name, child in subtree(modules, matches[0], seen + (name,)).items():
                total[child_name] = total.get(child_name, 0) + child * number
    return total


def unit_table(path):
    modules = read_units(path)
    print("| Unit | LUT4 (incl. 2 per CCU2C) | FF | DP16KD | LUT RAM | budget LUTs | budget BRAM |")
    print("|---|---|---|---|---|---|---|")
    for title, roots, budget_luts, budget_bram in UNITS:
        sums = {}
        for root in roots:
            for module in [m for m in modules if m == root or m.startswith(root + "$")]:
                for kind, number in subtree(modules, module).items():
                    sums[kind] = sums.get(kind, 0) + number
        luts = sums.get("lut", 0) + 2 * sums.get("carry", 0)
        print(f"| {title} | {luts} | {sums.get('ff', 0)} | {sums.get('bram', 0)} | {sums.get('lutram', 0)} "
              f"| {budget_luts} | {budget_bram} |")


def seed_summary(directory, seed):
    status_path = os.path.join(directory, f"status-{seed}")
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    report_path = os.path.join(directory, f"report-{seed}.json")
    print(f"\nseed {seed}: nextpnr exit status {status}")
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
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL"):
        used = report.get("utilization", {}).get(kind)
        if used:
            print(f"  {kind}: {used['used']} of {used['available']}")
    return met


def main():
    directory, seeds = sys.argv[1], sys.argv[2:]
    units = os.path.join(os.path.dirname(directory), "units.stat")
    if not os.path.exists(units):
        sys.exit(f"missing {units}")
    unit_table(units)
    results = [seed_summary(directory, seed) for seed in seeds]
    print(f"\n{sum(results)} of {len(seeds)} seeds met every clock")
    sys.exit(0 if results and results[0] and any(results[1:] or [True]) else 1)


if __name__ == "__main__":
    main()
