#!/bin/bash
# Line coverage of rtl/ from the testbenches that CI runs, merged and reported per file: tests/coverage.sh [COMMIT]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:-HEAD}
out=$root/build/coverage
start=$SECONDS

# A clean copy of the commit, so the runs share no build folder with work in progress.
rm -rf "$out"
mkdir -p "$out/tree" "$out/data" "$out/shim"
git -C "$root" archive "$commit" | tar -x -C "$out/tree"
git -C "$root" rev-parse "$commit" > "$out/commit.txt"

# Every --binary build gets --coverage-line, and its program is wrapped so that each run writes
# its own data file, because the runs of one build go side by side from the same folder. The
# wrapper ignores SIGTERM, because a program killed by a runner's time limit writes no data. Such
# a run is still reported as timed out, and the stage limit below bounds a run that hangs.
real_verilator=$(command -v verilator)
cat > "$out/shim/verilator" <<EOF
#!/bin/bash
binary=0
top=""
mdir=obj_dir
name=""
args=("\$@")
for ((i = 0; i < \${#args[@]}; i++)); do
  case "\${args[i]}" in
    --binary) binary=1 ;;
    --top-module) top=\${args[i + 1]} ;;
    -Mdir | --Mdir) mdir=\${args[i + 1]} ;;
    -o) name=\${args[i + 1]} ;;
  esac
done
if [ \$binary -eq 0 ]; then exec "$real_verilator" "\$@"; fi
"$real_verilator" --coverage-line "\$@" || exit \$?
program=\$mdir/\${name:-V\$top}
mv "\$program" "\$program.covered"
printf '#!/bin/bash\ntrap "" TERM\nexec %q "\$@" +verilator+coverage+file+%q/\$(date +%%s%%N)-\$\$.dat\n' \\
    "\$(cd "\$(dirname "\$program")" && pwd)/\$(basename "\$program").covered" "$out/data" > "\$program"
chmod +x "\$program"
EOF
chmod +x "$out/shim/verilator"

# RUNS
# A failing bench still gives its coverage, and the script fails at the end. Every stage of the
# CI list goes side by side, each bounded by STAGE_LIMIT seconds.
cd "$out/tree"
unset QUEUE_RTL QUEUE_OUT
status=0
limit=${STAGE_LIMIT:-14400}
run() {
  local name=$1
  shift
  local begin=$SECONDS
  if PATH="$out/shim:$PATH" timeout -s KILL "$limit" "$@" > "$out/$name.log" 2>&1; then
    echo "$name: passed in $((SECONDS - begin)) s"
  else
    echo "$name: FAILED in $((SECONDS - begin)) s, see $out/$name.log"
    return 1
  fi
}

jobs=()
run units bash tests/run.sh units & jobs+=($!)
run top env TOP_LIMIT=$limit bash tests/run.sh top & jobs+=($!)
run host bash tests/host/run.sh & jobs+=($!)
run host_counters bash tests/host_counters/run.sh & jobs+=($!)
run recovery make -C tests/recovery coverage-short & jobs+=($!)
run sdram bash tests/sdram/run.sh & jobs+=($!)
run queue bash tests/queue/run.sh & jobs+=($!)
run queue_bringup sh tests/queue_bringup/run.sh & jobs+=($!)
run queue_review bash tests/queue_review/run.sh & jobs+=($!)
run framer bash tests/framer/run.sh & jobs+=($!)
run eth bash tests/eth/run.sh & jobs+=($!)
for job in "${jobs[@]}"; do
  wait "$job" || status=1
done
cp build/tests_recovery/coverage/short/*.dat "$out/data/" 2>/dev/null

# MERGE AND REPORT
count=$(ls "$out/data" | wc -l)
if [ "$count" -eq 0 ]; then
  echo "FAIL no coverage data written"
  exit 1
fi
verilator_coverage --write-info "$out/merged.info" "$out"/data/*.dat > "$out/merge.log" 2>&1 || {
  echo "FAIL verilator_coverage could not merge, see $out/merge.log"
  exit 1
}
python3 "$root/tests/coverage_report.py" "$out/merged.info" "$out/tree" "$out/uncovered.txt" | tee "$out/report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
echo "$count data files, $((SECONDS - start)) s in all"
exit $status
