# Steps shared by the framer and counter bank runners, which source this file after setting build,
# results, top, includes, rtl and bench.

need_tools() {
  for tool in "$@"; do
    if ! command -v "$tool" > /dev/null; then
      echo "FAIL $tool not found" | tee -a "$results"
      exit 1
    fi
  done
}

need_files() {
  local missing=""
  for file in "$@"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "FAIL not built, missing$missing" | tee -a "$results"
    exit 1
  fi
}

# verilate DIR FILES...: one Verilator build of the bench, on BUILD_JOBS cores (2 by default)
verilate() {
  local dir=$1
  shift
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1fs -O3 -j "${BUILD_JOBS:-2}" \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0" $includes --top-module "$top" -Mdir "$dir/obj" "$@" \
      > "$dir/build.log" 2>&1
}

# plant_fault NAME FILE SED [ARGS...]: a copy of FILE with one planted fault must make the bench
# fail. A sed that no longer changes the file fails too. A FILE ending in .patch is applied instead
# to copies of the files it names, and must apply cleanly.
plant_fault() {
  local name=$1 target=$2 expression=$3
  shift 3
  local dir=$build/planted/$name
  mkdir -p "$dir"
  local files="" file
  if [[ "$target" == *.patch ]]; then
    local named
    named=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$target")
    rm -rf "$dir/tree"
    for file in $named; do
      if [[ " $(echo $rtl $bench) " != *" $file "* ]]; then
        echo "FAIL $name: $target changes $file, which the bench does not build"
        return
      fi
      mkdir -p "$dir/tree/$(dirname "$file")"
      cp "$file" "$dir/tree/$file"
    done
    if [ -z "$named" ] || ! patch -p1 --forward -d "$dir/tree" --no-backup-if-mismatch -r - < "$target" > "$dir/patch.log" 2>&1; then
      echo "FAIL $name: $target no longer applies, see $dir/patch.log"
      return
    fi
    for file in $rtl $bench; do
      if [ -f "$dir/tree/$file" ]; then files="$files $dir/tree/$file"; else files="$files $file"; fi
    done
  else
    local copy=$dir/$(basename "$target")
    sed "$expression" "$target" > "$copy"
    if cmp -s "$target" "$copy"; then
      echo "FAIL $name: the planted fault no longer applies to $target"
      return
    fi
    for file in $rtl $bench; do
      if [ "$file" = "$target" ]; then files="$files $copy"; else files="$files $file"; fi
    done
  fi
  if ! verilate "$dir" $files; then
    echo "FAIL $name: not built, see $dir/build.log"
    return
  fi
  timeout 600 "$dir/obj/V$top" "$@" > "$dir/run.log" 2>&1
  if grep -q '^FAIL' "$dir/run.log"; then
    echo "PASS $name: caught ($(grep -m 1 '^FAIL' "$dir/run.log" | cut -c 1-140))"
  else
    echo "FAIL $name: not caught, see $dir/run.log"
  fi
}

export -f verilate plant_fault

# tally: the verdict over the results file
tally() {
  local passed failed
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  if [ $((passed + failed)) -eq 0 ]; then
    echo "FAIL nothing ran"
    failed=1
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
