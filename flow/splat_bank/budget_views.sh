#!/bin/sh
set -eu

# MEAN ARRIVAL
# The budgets count from the mean clock arrival at the partition's registers, measured at this corner on the routed
# database and its extraction.
arrival=$(INPUT=$INPUT LIB_FILES=$LIB_FILES SPEF=$SPEF SDC_FILE=$SDC_FILE $ROUTER flow/splat_bank/clock_arrival.tcl 2>&1)
echo "$arrival"
mean=$(echo "$arrival" | sed -n 's/^partition mean arrival \([0-9.]*\) ns$/\1/p')
if [ -z "$mean" ]; then
  echo "no mean clock arrival at the $CORNER corner"
  exit 1
fi

# BUDGET VIEW
period=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' "$SDC_FILE")
python3 flow/splat_bank/budget_views.py --lib "$VIEW" --sdc "$SDC_FILE" --mean "$mean" --period "$period" --out "$OUT"
