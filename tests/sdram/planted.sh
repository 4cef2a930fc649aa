# Planted-fault runs shared by tests/sdram/run.sh and tests/queue/run.sh, sourced with build,
# results, rtl, bench, verilator_flags, top, faults and only set. A fault is
# name|test|message the bench must print|file|sed, and each one builds and runs in its own copy.

for fault in "${faults[@]}"; do
  IFS='|' read -r name test message target expression <<< "$fault"
  [ "$only" != "  " ] && [[ "$only" != *" $name "* ]] && continue
  dir=$build/planted/$name
  mkdir -p "$dir"
  rm -f "$dir/run.log"
  copy=$dir/$(basename "$target")
  sed "$expression" "$target" > "$copy"
  if cmp -s "$target" "$copy"; then
    echo "FAIL $name: the planted fault no longer applies to $target" | tee -a "$results"
    continue
  fi
  files=()
  for file in "${rtl[@]}"; do [ "$file" = "$target" ] && files+=("$copy") || files+=("$file"); done
  ( verilator "${verilator_flags[@]}" -Mdir "$dir/obj" "${files[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 &&
    timeout 900 "$dir/obj/V$top" +test=$test > "$dir/run.log" 2>&1 ) &
done
wait

for fault in "${faults[@]}"; do
  IFS='|' read -r name test message target expression <<< "$fault"
  [ "$only" != "  " ] && [[ "$only" != *" $name "* ]] && continue
  dir=$build/planted/$name
  grep -q "^FAIL $name:" "$results" && continue
  [ -f "$dir/run.log" ] || { echo "FAIL $name: not built, see $dir/build.log" | tee -a "$results"; continue; }
  if grep -q "^FAIL.*$message" "$dir/run.log"; then
    echo "PASS $name: caught by $test ($(grep -m 1 "^FAIL.*$message" "$dir/run.log" | cut -c 1-110))" | tee -a "$results"
  else
    echo "FAIL $name: not caught by $test, see $dir/run.log" | tee -a "$results"
  fi
done

failed=$(grep -c '^FAIL' "$results")
echo "$(grep -c '^PASS' "$results") caught, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
