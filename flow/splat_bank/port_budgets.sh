#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

top_db=${TOP_DB:-build/shimla_ref/7_grt.odb}
partition_db=${PARTITION_DB:-build/splat_bank/final/splat_bank.odb}
views=${PARTITION_VIEWS:-build/splat_bank/abstract}
out=${OUT:-build/port_budgets}
export INSTANCES=${INSTANCES:-u_part0 u_part1 u_part2 u_part3}
mkdir -p "$out"
rm -f "$out"/*.csv "$out"/*.log

# SETTINGS FROM THE MAKEFILE
# The router's command and the kit's views are those of the flow.
make_value() {
  make -s --no-print-directory --eval 'print-%: ; @echo $($*)' "print-$1"
}
router=$(make_value ROUTER)
export PLATFORM_DIR=$(make_value PLATFORM_DIR)
for file in "$top_db" "$partition_db"; do
  [ -f "$file" ] || { echo "PORT BUDGETS FAIL: $file is missing"; exit 1; }
done

failed=0
for corner in slow fast; do
  case $corner in
    slow) libraries=$(make_value SLOW_LIB_FILES) ;;
    fast) libraries=$(make_value FAST_LIB_FILES) ;;
  esac
  stdcell=$(printf '%s\n' $libraries | grep stdcell)

  # PARTITION MEAN ARRIVAL
  start=$SECONDS
  INPUT=$partition_db LIB_FILES="$libraries" SPEF=$views/splat_bank_$corner.spef SDC_FILE=constraints/splat_bank.sdc \
    $router flow/splat_bank/clock_arrival.tcl >"$out/mean_$corner.log" 2>&1
  mean=$(sed -n 's/^partition mean arrival \([0-9.]*\) ns$/\1/p' "$out/mean_$corner.log")
  if [ -z "$mean" ]; then
    tail -5 "$out/mean_$corner.log"
    echo "PORT BUDGETS FAIL: no partition mean arrival at the $corner corner"
    exit 1
  fi
  echo "$corner: partition mean arrival $mean ns ($((SECONDS - start)) s)"

  # TOP-SIDE DELAYS
  for mode in func shift; do
    case $mode in
      func) sdc=constraints/shimla_ref.sdc ;;
      shift) sdc=constraints/shimla_ref_shift.sdc ;;
    esac
    start=$SECONDS
    CORNER=$corner MODE=$mode INPUT=$top_db LIB_FILES="$stdcell $views/splat_bank_$corner.lib" SDC_FILE=$sdc \
      PARTITION_MEAN=$mean REPORT="$out/${mode}_$corner.csv" \
      $router flow/splat_bank/port_budgets.tcl >"$out/${mode}_$corner.log" 2>&1
    status=$?
    grep -E '^(PORT BUDGETS|  miss|Error)' "$out/${mode}_$corner.log"
    echo "$corner $mode: exit $status ($((SECONDS - start)) s), log $out/${mode}_$corner.log"
    if [ $status -ne 0 ]; then
      failed=1
    fi
  done
done

# WORST OF FOUR
# Shortest and longest top-side delay of each group over the four placements, at each corner and in each mode,
# from the sessions that measured every group.
echo
printf '%-16s %-6s %-6s %9s %-8s %9s %-8s\n' group corner mode shortest where longest where
for session in func_fast shift_fast func_slow shift_slow; do
  csv=$out/$session.csv
  grep -q '^PORT BUDGETS ' "$out/$session.log" 2>/dev/null || continue
  awk -F, 'NR > 1 {
      key = $3 " " $1 " " $2
      if (!(key in short) || $7 < short[key]) { short[key] = $7; short_at[key] = $4 }
      if (!(key in long) || $9 > long[key]) { long[key] = $9; long_at[key] = $4 }
      if (!(key in seen)) { seen[key] = 1; order[++count] = key }
    }
    END {
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, part, " ")
        printf "%-16s %-6s %-6s %9.3f %-8s %9.3f %-8s\n", part[1], part[2], part[3],
          short[key], short_at[key], long[key], long_at[key]
      }
    }' "$csv"
done

if [ $failed -ne 0 ]; then
  echo "PORT BUDGETS FAIL"
  exit 1
fi
echo "PORT BUDGETS PASS"
