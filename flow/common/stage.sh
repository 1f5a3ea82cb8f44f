#!/bin/sh
set -eu

key=$1
outputs=$2
inputs=$3
log=$4
shift 4
name=$(basename "$key" .key)

# KEY OF THE INPUTS
# The key is a sha256 over the contents of the inputs, the previous stage's key among them, and the command line.
# File dates never count, so a fresh checkout or an old build folder reruns only what changed.
sums=$(for file in $inputs; do sha256sum "$file"; done)
new=$(printf '%s\n%s\n' "$sums" "$*" | sha256sum | cut -c1-64)

# SKIP WHEN UNCHANGED
if [ -f "$key" ] && [ "$(cat "$key")" = "$new" ]; then
  missing=""
  for file in $outputs; do
    [ -e "$file" ] || missing="$missing $file"
  done
  if [ -z "$missing" ]; then
    echo "$name: up to date"
    exit 0
  fi
fi

# RUN
rm -f "$key"
mkdir -p "$(dirname "$key")" "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 40 "$log"
  echo "$name: FAILED, see $log"
  exit 1
fi
for file in $outputs; do
  if [ ! -e "$file" ]; then
    echo "$name: FAILED, $file was not written"
    exit 1
  fi
done
seconds=$(( $(date +%s) - start ))
echo "$seconds" >"${log%.log}.seconds"
echo "$new" >"$key"
echo "$name: done in $seconds s"
