#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p "$out"

design=designs/shimla_ref.json
read_design() {
  python3 -c "import json, sys; d = json.load(open('$design')); print($1)"
}
files=$(read_design "' '.join(d['files'])")
period=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
fi

# BUILD
# Unset state starts random, as it does on a netlist
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2 --x-assign unique --x-initial unique \
    --top-module shimla_ref_tb --Mdir "$out/obj" -o shimla_ref_tb \
    $files -f tests/bench.f > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  "$out/obj/shimla_ref_tb" $plusargs +period_ns="$period" +verilator+quiet +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-28s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  grep '^FIGURE' "$log" | sed 's/^/     /'
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
