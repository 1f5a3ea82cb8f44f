#!/bin/bash
# Every level from its sources to GDS, then the sign-off command at each level, partition first, and the project's
# own checks. Each step runs even when an earlier one fails; the failures are the next work.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
log=build/signoff-run
mkdir -p "$log"
passed=0
open=0
failed=0
failures=()
opens=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    # The sign-off command ends 0 on SIGNOFF OPEN and PARTIAL too; only SIGNOFF PASS is signed off.
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log/$name.log" | tail -n 1 | cut -d ' ' -f 2)
    if [ -n "$verdict" ] && [ "$verdict" != PASS ]; then
      open=$((open + 1))
      opens+=("$name ($verdict)")
      echo "OPEN $name ($((SECONDS - start)) s, SIGNOFF $verdict)"
    else
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 40 "$log/$name.log"
}

# LAYOUT
step splat_bank.flow make splat_bank
step shimla_ref.flow make shimla_ref

# SIGN-OFF
step splat_bank.signoff signoff run signoff/splat_bank.toml -j "$jobs" --out build/signoff/splat_bank
step shimla_ref.signoff signoff run signoff/shimla_ref.toml -j "$jobs" --out build/signoff/shimla_ref

# OWN CHECKS
step simulation make checks-sim
step equivalence make equiv equiv-fault
step scan-shift make scan-splat_bank scan-shimla_ref scan-fault
step floorplan make check shimla_ref-channel
step flat make -k flat flat-faults
step budgets bash flow/splat_bank/port_budgets.sh
step antenna make antenna-strict antenna-strict-fault

# HAND-OFF
step handoff make handoff

echo
for name in "${failures[@]}"; do
  echo "failed: $name ($log/$name.log)"
done
for name in "${opens[@]}"; do
  echo "not signed off: $name"
done
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
