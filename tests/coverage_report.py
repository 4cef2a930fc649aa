#!/usr/bin/env python3
"""Line coverage per file and per folder of rtl/ from a merged lcov file, with the uncovered lines."""
import collections
import os
import re
import sys

BAR = 90.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: coverage_report.py MERGED.info TREE UNCOVERED.txt")
    info, tree, uncovered_path = sys.argv[1:]
    tree = os.path.realpath(tree)
    counts = collections.defaultdict(dict)
    current = None
    with open(info) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                if os.path.isabs(path):
                    path = os.path.realpath(path)
                    path = os.path.relpath(path, tree) if path.startswith(tree + os.sep) else None
                current = path if path and path.startswith("rtl/") else None
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                number, hits = int(number), int(hits)
                counts[current][number] = max(counts[current].get(number, 0), hits)
    if not counts:
        print("FAIL no line of rtl/ in %s" % info)
        return 1

    on_disk = []
    for folder, _, names in os.walk(os.path.join(tree, "rtl")):
        for name in names:
            if name.endswith(".sv"):
                on_disk.append(os.path.relpath(os.path.join(folder, name), tree))
    # A file without an always block (packages, wrappers of cells and instances) has no line
    # points. Any other file without data was compiled by no bench, which fails the figure.
    missing, pointless = [], []
    for path in sorted(on_disk):
        if path in counts:
            continue
        with open(os.path.join(tree, path)) as source:
            (missing if re.search(r"\balways(_ff|_comb|_latch)?\b", source.read()) else pointless).append(path)

    folders = collections.defaultdict(lambda: [0, 0])
    print("%-36s %7s %7s %7s" % ("file", "lines", "hit", "cover"))
    with open(uncovered_path, "w") as uncovered:
        for path in sorted(counts):
            lines = counts[path]
            hit = sum(1 for value in lines.values() if value > 0)
            print("%-36s %7d %7d %6.1f%%" % (path, len(lines), hit, 100.0 * hit / len(lines)))
            folder = os.path.dirname(path)
            folders[folder][0] += len(lines)
            folders[folder][1] += hit
            with open(os.path.join(tree, path)) as source:
                text = source.read().split("\n")
            for number in sorted(lines):
                if lines[number] == 0:
                    uncovered.write("%s:%d: %s\n" % (path, number, text[number - 1].strip()))
    print()
    total = [0, 0]
    for folder in sorted(folders):
        found, hit = folders[folder]
        total[0] += found
        total[1] += hit
        print("%-36s %7d %7d %6.1f%%" % (folder + "/", found, hit, 100.0 * hit / found))
    percent = 100.0 * total[1] / total[0]
    print("%-36s %7d %7d %6.1f%%" % ("total", total[0], total[1], percent))
    for path in pointless:
        print("no line points: %s" % path)
    for path in missing:
        print("not measured: %s" % path)
    if missing or percent < BAR:
        print("FAIL below the bar of %.0f%%, or files that no bench measured" % BAR)
        return 1
    print("PASS line coverage %.1f%%" % percent)
    return 0


if __name__ == "__main__":
    sys.exit(main())
