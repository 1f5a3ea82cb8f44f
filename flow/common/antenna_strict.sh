#!/bin/bash
# usage: antenna_strict.sh GDS TOPCELL FOLDER
# Exit 0 with no violation, 1 with violations, 2 when the check cannot run.
set -u
gds=$1
topcell=$2
folder=$3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
mkdir -p "$folder"

# The deck takes relative paths from its own folder
gds=$(realpath -m "$gds")
folder=$(realpath "$folder")
report=$folder/antenna.lyrdb
rm -f "$report"

for file in "$gds" "$deck"; do
  [ -f "$file" ] || { echo "ANTENNA STRICT FAIL: $file is missing"; exit 2; }
done
python3 flow/common/antenna_strict.py "$deck" "$folder/strict.drc" || { echo "ANTENNA STRICT FAIL: no strict deck"; exit 2; }

start=$SECONDS
klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" >"$folder/klayout.log" 2>&1
status=$?
echo "deck ran $((SECONDS - start)) s on $gds, log $folder/klayout.log"
if [ $status -ne 0 ] || ! grep -q '</report-database>' "$report" 2>/dev/null; then
  tail -5 "$folder/klayout.log"
  echo "ANTENNA STRICT FAIL: the deck did not finish (exit $status)"
  exit 2
fi

# RESULT
violations=$(grep -c '<item>' "$report")
if [ "$violations" -ne 0 ]; then
  grep -o "<category>[^<]*</category>" "$report" | sed 's/<[^>]*>//g' | sort | uniq -c
  echo "ANTENNA STRICT FAIL: $violations violations"
  exit 1
fi
echo "ANTENNA STRICT PASS: no violation"
