#!/bin/sh
set -eu

# Prints the top's newest stage that has a netlist: name, file, how its wires are timed and whether its clock tree
# is built. A stage counts once its step has ended well (its key is written after its outputs); one older than an
# earlier stage is left over from a previous run and is passed over.
top=$1

newest=""
for entry in \
  "place $top/5_place.odb placement 0" \
  "cts $top/6_cts.odb placement 1" \
  "grt $top/7_grt.odb global_routing 1" \
  "route $top/8_route.odb extraction 1" \
  "final $top/final/shimla_ref.spef final 1"; do
  set -- $entry
  [ -f "$2" ] || continue
  [ -f "$top/keys/$1.key" ] && [ ! "$top/keys/$1.key" -ot "$2" ] || continue
  [ "$1" != final ] || [ -f "$top/final/shimla_ref.v" ] || continue
  if [ -z "$newest" ] || [ ! "$2" -ot "$newest" ]; then
    newest=$2
    choice=$entry
  fi
done

if [ -z "$newest" ]; then
  echo "FAIL: the top has no placed database in $top" >&2
  exit 1
fi
echo "$choice"
