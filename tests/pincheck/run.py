#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/pincheck"
CHECK = ROOT / "flow/pincheck.py"


def run(lpf, top, *extra):
    result = subprocess.run([sys.executable, str(CHECK), "--lpf", str(lpf), "--top", str(top), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def run_routed(script, build, *extra):
    try:
        result = subprocess.run(["sh", str(script), *map(str, extra)], capture_output=True, text=True, timeout=900,
                                env={**os.environ, "REFERENCE_BUILD": str(build)})
    except subprocess.TimeoutExpired:
        return 1, f"{script} timed out"
    return result.returncode, result.stdout + result.stderr


def main():
    results = []

    # PLANS THAT MUST PASS
    for lpf, top in ((ROOT / "constraints/downpour.lpf", ROOT / "rtl/top/downpour_top.sv"),
                     (CASES / "good.lpf", CASES / "mini_top.sv")):
        code, output = run(lpf, top)
        results.append((lpf.name, "pass", code == 0 and "0 faults" in output, output))

    # PLANS THAT MUST FAIL WITH THEIR MESSAGE
    bad = sorted(path for path in CASES.glob("*.lpf") if path.name != "good.lpf")
    for lpf in bad:
        first = lpf.read_text().splitlines()[0]
        if not first.startswith("# expect: "):
            results.append((lpf.name, "expect line", False, "first line is not '# expect: ...'"))
            continue
        expected = first[len("# expect: "):]
        code, output = run(lpf, CASES / "mini_top.sv")
        found = any(line.startswith("pincheck: FAULT") and expected in line for line in output.splitlines())
        results.append((lpf.name, expected, code != 0 and found, output))

    code, output = run(CASES / "good.lpf", CASES / "unparsed_top.sv")
    results.append(("unparsed_top.sv", "cannot parse port line", code != 0 and "cannot parse port line" in output,
                    output))
    code, output = run(CASES / "good.lpf", CASES / "mini_top.sv", "--iodb", str(CASES / "no_such_iodb.json"))
    results.append(("missing database", "non-zero exit", code != 0, output))

    # GENERATED PIN TABLES
    result = subprocess.run([sys.executable, str(ROOT / "flow/pin_table.py"), "--check", "--doc",
                             str(ROOT / "doc/pin_bank_plan.rst"), "--lpf", str(ROOT / "constraints/downpour.lpf"),
                             "--top", str(ROOT / "rtl/top/downpour_top.sv")], capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    results.append(("pin_bank_plan.rst", "tables current", result.returncode == 0 and "are current" in output, output))

    # ROUTED REFERENCE PATHS
    # The pad layer slice is placed and routed with the project LPF, then with PLL A's reference moved
    # to a pin that has no dedicated path to its site.
    route = ROOT / "tests/pincheck/reference_route.sh"
    code, output = run_routed(route, ROOT / "build/pll/reference")
    results.append(("reference paths", "dedicated", code == 0 and "reference_route: 2 PLLs, 0 faults" in output
                    and "clock_inputs: 4 PLL sites, 8 edge clock inputs, 0 faults" in output, output))
    general = ROOT / "build/pll/reference_general"
    general.mkdir(parents=True, exist_ok=True)
    moved = (ROOT / "constraints/downpour.lpf").read_text().replace('SITE "A4"', 'SITE "B5"')
    (general / "moved.lpf").write_text(moved)
    code, output = run_routed(route, general, general / "moved.lpf")
    results.append(("reference on B5", "general routing", code != 0 and "over general routing" in output
                    and 'SITE "B5"' in moved, output))

    misses = [row for row in results if not row[2]]
    for name, expected, passed, output in results:
        print(f"{'ok  ' if passed else 'MISS'} {name:32} {expected}")
    for name, expected, passed, output in misses:
        print(f"\n--- {name}\n{output}")
    print(f"pincheck tests: {len(results) - len(misses)} of {len(results)} behaved as expected")
    return 1 if misses or len(bad) == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
