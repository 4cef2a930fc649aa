#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
COLUMNS = ["id", "file", "anchor", "operator", "occurrence", "check", "note"]


# OPERATORS
# Each operator finds its sites in one line and rewrites one of them.
def _sites(pattern, line):
    return [m for m in re.finditer(pattern, line)]


def _code_part(line):
    cut = line.find("//")
    return line if cut < 0 else line[:cut]


OPERATORS = {}


def operator(name, pattern, replace, files=(".sv",)):
    OPERATORS[name] = (re.compile(pattern), replace, files)


operator("plus-to-minus", r"(?<![+:\[])\+(?![+:=])", lambda m: "-")
operator("minus-to-plus", r"(?<![-:\[])-(?![-:>=])(?=\s*[\w(])", lambda m: "+")
operator("equal-flip", r"==|!=", lambda m: "!=" if m.group(0) == "==" else "==")
operator("less-flip", r"(?<![<=!>])<(?![<=])", lambda m: "<=")
operator("greater-flip", r"(?<![>=-])>(?![>=])", lambda m: ">=")
operator("and-or-swap", r"&&|\|\|", lambda m: "||" if m.group(0) == "&&" else "&&")
operator("constant-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1))
operator("if-invert", r"\bif\s*\((.*)\)\s*$", lambda m: "if (!(" + m.group(1) + "))")
operator("lpf-iotype", r"IO_TYPE=(LVDS|LVCMOS25|LVCMOS33)",
         lambda m: "IO_TYPE=" + {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}[m.group(1)],
         files=(".lpf",))
operator("lpf-site-swap", r'SITE "([A-Z]+)(\d+)"',
         lambda m: 'SITE "%s%d"' % (m.group(1), int(m.group(2)) + 1), files=(".lpf",))


def applicable(path, line):
    code = _code_part(line).strip()
    declarations = ("`", "import", "module", "parameter", "localparam", "input", "output", "inout", "logic", "wire",
                    "reg", "typedef", "genvar", "function", "task", "int ", "bit ", ".", "(*")
    if not code or (path.endswith(".sv") and code.startswith(declarations)):
        return []
    found = []
    for name, (pattern, _, files) in OPERATORS.items():
        if path.endswith(files) and _sites(pattern, code):
            found.append(name)
    return found


def mutate_line(line, name, occurrence):
    pattern, replace, _ = OPERATORS[name]
    code = _code_part(line)
    sites = _sites(pattern, code)
    if occurrence >= len(sites):
        raise ValueError("operator %s has no site %d" % (name, occurrence))
    site = sites[occurrence]
    return line[:site.start()] + replace(site) + line[site.end():]


# TABLE
def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as table:
        for number, text in enumerate(table, 1):
            if number == 1 or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("mutants.tsv line %d: %d fields, expected %d" % (number, len(fields), len(COLUMNS)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[c] for c in COLUMNS) + "\n")


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["anchor"]) for r in rows}
    random.seed(args.seed)
    candidates = []
    for path in args.files:
        with open(os.path.join(ROOT, path)) as source:
            for line in source:
                anchor = line.strip()
                if (path, anchor) in taken:
                    continue
                names = applicable(path, line)
                if names:
                    candidates.append((path, anchor, names))
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for path, anchor, names in random.sample(candidates, args.count):
        name = random.choice(names)
        occurrence = random.randrange(len(_sites(OPERATORS[name][0], _code_part(anchor))))
        rows.append({"id": str(next_id), "file": path, "anchor": anchor, "operator": name,
                     "occurrence": str(occurrence), "check": args.check, "note": "drawn with seed %d" % args.seed})
        print("drew %d: %s: %s (%s)" % (next_id, path, anchor, name))
        next_id += 1
    write_table(rows)


# RUN
def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    return [f for f in listing.stdout.decode().split("\0") if f]


# A row names its line by text, so the fault follows the line when it moves. A row whose
# line was rewritten fails the run until the row's anchor is updated by hand.
def run_row(row, build):
    tree = os.path.join(build, "mutant-%s" % row["id"])
    shutil.rmtree(tree, ignore_errors=True)
    for path in tracked_files():
        target = os.path.join(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)

    path = os.path.join(tree, row["file"])
    with open(path) as source:
        lines = source.readlines()
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        return "anchor found %d times" % len(matches)
    index = matches[0]
    changed = mutate_line(lines[index], row["operator"], int(row["occurrence"]))
    if changed == lines[index]:
        return "operator left the line unchanged"
    lines[index] = changed
    with open(path, "w") as source:
        source.writelines(lines)

    log = os.path.join(build, "mutant-%s.log" % row["id"])
    environment = dict(os.environ, BUILD=os.path.join(tree, "build"))
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=output, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800)
    seconds = time.time() - start
    if result.returncode == 0:
        return "survived: check passed in %.0f s (log %s)" % (seconds, log)
    print("mutant %s caught in %.0f s: %s line %d: %s" % (row["id"], seconds, row["file"], index + 1, changed.strip()))
    return None


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants.tsv has no rows")
    if not any(r["file"].endswith(".lpf") for r in rows):
        sys.exit("mutants.tsv has no row in the constraints")
    build = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build"))) + "/mutants"
    os.makedirs(build, exist_ok=True)
    # Each row has its own tree and log, so rows run side by side, two at a time.
    def attempt(row):
        try:
            return run_row(row, build)
        except (ValueError, subprocess.TimeoutExpired) as error:
            return str(error)

    picked = [row for row in rows if not args.only or row["id"] in args.only]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for row, problem in zip(picked, pool.map(attempt, picked)):
            if problem:
                failed += 1
                print("mutant %s (%s, %s): %s" % (row["id"], row["file"], row["operator"], problem))
    total = len(args.only) if args.only else len(rows)
    print("%d passed, %d failed" % (total - failed, failed))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--check", required=True)
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
