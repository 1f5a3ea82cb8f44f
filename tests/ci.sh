#!/bin/bash
# Every landing: the sign-off's function checks with mutants and coverage (the RTL is frozen) and its early checks,
# the flow at full size through detailed routing at both levels with the layout judged against signoff/pending,
# equivalence, and the project's own checks.
set -u
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 25 "$log/$name.log"
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j "$jobs" --out "build/signoff/ci.$name"
}

# DISK
# A run that fills the disk fails late and in many steps at once (one landing did, at the top's equivalence copies),
# so the free space is checked first, against a planted floor too.
step disk-space bash tests/disk_space.sh build "${CI_MIN_FREE_GB:-10}"
step disk-space-fault bash -c "! bash tests/disk_space.sh build 1000000"

# FUNCTION
# These checks read only the sources. They run in the background, one level after the other on function_jobs cores,
# beside the flows below, and their verdicts are taken at the end like any other step's. A level whose verdict
# file is missing fails.
function_jobs=${CI_FUNCTION_JOBS:-6}
rm -f "$log"/*.function.rc "$log"/*.function.background.log
background_function() {
  local level start status
  for level in shimla_ref splat_bank; do
    start=$SECONDS
    signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j "$function_jobs" \
      --out "build/signoff/ci.$level.function" >"$log/$level.function.background.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" >"$log/$level.function.rc"
  done
}
background_function &
function_pid=$!

function_verdict() {
  local name=$1
  cat "$log/$name.background.log"
  if [ ! -s "$log/$name.rc" ]; then
    echo "no verdict for $name"
    return 1
  fi
  local status seconds
  read -r status seconds <"$log/$name.rc"
  echo "ran in the background for $seconds s"
  return "$status"
}
step checks-sim make checks-sim
step model-check make check-model
step slot-age make check-slot-age

# PARTITION LAYOUT
step splat_bank.flow make splat_bank
signoff_step splat_bank.early signoff/splat_bank.toml --early build/splat_bank/4_place.def
signoff_step splat_bank.layout signoff/splat_bank.toml --only placement,macros,grid,routing,antenna,slack,constrained,sdc
step splat_bank.floorplan make check
step splat_bank.equiv make equiv-splat_bank
step splat_bank.scan make scan-splat_bank
step planted-faults make equiv-fault scan-fault

# TOP LAYOUT
step shimla_ref.flow make shimla_ref
step shimla_ref.stage python3 tests/stage_check.py build/shimla_ref/logs/7_grt.log 7_grt shimla_ref-grt signoff/pending
step shimla_ref.eco python3 tests/stage_check.py build/shimla_ref/logs/8_eco.log 8_eco shimla_ref-eco signoff/pending
step stage-check-fault bash -c "sed 's/^7_grt hold: worst [^ ]* ns/7_grt hold: worst -0.500 ns/' build/shimla_ref/logs/7_grt.log >build/ci/bad_grt.log && ! python3 tests/stage_check.py build/ci/bad_grt.log 7_grt shimla_ref-grt signoff/pending"
step overflow-check-fault bash -c "sed 's/[0-9]* gcell edges exceed the adjusted capacity by [0-9]* tracks/0 gcell edges exceed the adjusted capacity by 0 tracks/' build/shimla_ref/logs/7_grt.log >build/ci/bad_overflow.log && ! python3 tests/stage_check.py build/ci/bad_overflow.log 7_grt shimla_ref-grt signoff/pending"
step route-check-fault bash -c "sed 's/Number of violations = 0\\.\$/Number of violations = 12./' build/shimla_ref/logs/8_eco.log >build/ci/bad_eco.log && ! python3 tests/stage_check.py build/ci/bad_eco.log 8_eco shimla_ref-eco signoff/pending"
signoff_step shimla_ref.early signoff/shimla_ref.toml --early build/shimla_ref/5_place.def
signoff_step shimla_ref.layout signoff/shimla_ref.toml --only placement,macros,grid,routing,antenna,slack,constrained,sdc
step shimla_ref.channel make shimla_ref-channel
step shimla_ref.floorplan make shimla_ref-check
step shimla_ref.equiv make equiv-shimla_ref
step shimla_ref.scan make scan-shimla_ref

wait "$function_pid"
step shimla_ref.function function_verdict shimla_ref.function
step splat_bank.function function_verdict splat_bank.function

echo
echo "build/ holds $(du -sk build/ | awk '{printf "%.1f GB", $1 / 1048576}') at the end"
for name in "${failures[@]}"; do
  echo "failed: $name (build/ci/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
