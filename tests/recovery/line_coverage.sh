#!/bin/bash
# Line coverage of the RTL files under a folder, from a Verilator lcov file; exits 1 below the bar.
set -euo pipefail
info=$1
folder=$(cd "$2" && pwd -P)
bar=${3:-0}
test -s "$info" || { echo "no coverage data in $info"; exit 1; }
awk -v folder="$folder/" -v bar="$bar" '
  /^SF:/ { file = substr($0, 4); keep = index(file, folder) == 1; next }
  keep && /^DA:/ {
    split(substr($0, 4), field, ",")
    key = file SUBSEP field[1]
    if (!(key in seen)) { seen[key] = 0; lines[file]++ }
    if (field[2] > 0 && !seen[key]) { seen[key] = 1; hit[file]++ }
  }
  END {
    for (file in lines) {
      printf "%-28s %5d of %5d lines  %5.1f%%\n", substr(file, length(folder) + 1), hit[file], lines[file], 100 * hit[file] / lines[file]
      total += lines[file]; covered += hit[file]
    }
    if (total == 0) { print "no lines of " folder " in the coverage data"; exit 1 }
    printf "%-28s %5d of %5d lines  %5.1f%%\n", "total", covered, total, 100 * covered / total
    if (100 * covered / total < bar) { printf "below the bar of %d%%\n", bar; exit 1 }
  }' "$info"
