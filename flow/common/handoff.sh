#!/bin/bash
# Collects the views that chip integration takes from a built checkout, with the sign-off and own checks' state.
set -eu
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
out=${HANDOFF_DIR:-$build/handoff}
rm -rf "$out"
mkdir -p "$out/shimla_ref" "$out/splat_bank" "$out/budgets" "$out/flat"

take() {
  local file=$1
  local folder=$2
  if [ ! -f "$file" ]; then
    echo "HANDOFF FAIL: $file is missing"
    exit 1
  fi
  cp "$file" "$out/$folder/"
}

# TOP
top=$build/shimla_ref
for file in final/shimla_ref.gds final/shimla_ref.def final/shimla_ref.v final/shimla_ref_power.v \
  final/shimla_ref.spef views/shimla_ref.lef views/shimla_ref_slow.lib views/shimla_ref_typ.lib views/shimla_ref_fast.lib; do
  take "$top/$file" shimla_ref
done
take constraints/shimla_ref.sdc shimla_ref
take constraints/shimla_ref_shift.sdc shimla_ref

# PARTITION
part=$build/splat_bank
for file in final/splat_bank.gds final/splat_bank.def final/splat_bank.v final/splat_bank_power.v \
  final/splat_bank.spef abstract/splat_bank.lef abstract/splat_bank_slow.lib abstract/splat_bank_typ.lib \
  abstract/splat_bank_fast.lib; do
  take "$part/$file" splat_bank
done
take constraints/splat_bank.sdc splat_bank
take constraints/splat_bank_shift.sdc splat_bank

# BUDGETS
# The partition's constraints carry the budgets; the measurement on the top's global route is added when it ran.
take constraints/splat_bank.sdc budgets
budgets=${PORT_BUDGETS:-$build/port_budgets}
if ls "$budgets"/*.csv >/dev/null 2>&1; then
  cp "$budgets"/*.csv "$out/budgets/"
  budget_state="measured in $budgets"
else
  budget_state="not measured: no $budgets/*.csv"
fi

# FLAT TIMING
flat=$build/flat/session
for file in stage.txt slow.log fast.log; do
  take "$flat/$file" flat
done
cp "$flat"/reports/*.txt "$out/flat/"

# MANIFEST
commit=$(git rev-parse HEAD)
[ -z "$(git status --porcelain --untracked-files=no)" ] || commit="$commit with uncommitted changes"
# A sign-off verdict counts for these views only when its run judged the same GDS.
verdict() {
  local report=$1/report.json
  local gds=$2
  if [ ! -f "$report" ]; then
    echo "not run ($1)"
    return
  fi
  python3 - "$report" "$gds" <<'PYTHON'
import hashlib
import json
import sys

report = json.load(open(sys.argv[1]))
gds = sys.argv[2]
judged = report["inputs"].get(gds)
with open(gds, "rb") as layout:
    actual = hashlib.sha256(layout.read()).hexdigest()
if judged == actual:
    print(f"SIGNOFF {report['verdict']} on this GDS ({sys.argv[1]})")
else:
    print(f"SIGNOFF {report['verdict']} on another GDS, not these views ({sys.argv[1]})")
PYTHON
}
{
  echo "commit: $commit"
  echo "sign-off, splat_bank: $(verdict "${SIGNOFF_SPLAT_BANK:-$build/signoff/splat_bank}" "$part/final/splat_bank.gds")"
  echo "sign-off, shimla_ref: $(verdict "${SIGNOFF_SHIMLA_REF:-$build/signoff/shimla_ref}" "$top/final/shimla_ref.gds")"
  echo "port budgets: $budget_state"
  for corner in slow fast; do
    echo "flat timing, $corner: $(grep -hE '^FLAT (TIMING|CLOCK|NEIGHBOUR) (PASS|FAIL)' "$flat/$corner.log" | tr '\n' ' ')"
  done
  echo
  (cd "$out" && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} >"$out/MANIFEST"
cat "$out/MANIFEST" | sed -n '1,8p'
echo "HANDOFF WRITTEN: $out"
