#!/bin/bash
# Free space on the file system that holds a folder, against a floor in GB. A landing run writes about 5.6 GB under
# build/ (the top's flow stages, sign-off folders and equivalence copies), and a run that fills the disk fails late
# and in many steps at once, so this is checked first and the figures are printed for the record.
# Usage: tests/disk_space.sh FOLDER MIN_GB
set -u
folder=$1
min_gb=$2
mkdir -p "$folder"
line=$(df -Pk "$folder" | awk 'NR == 2 {print $2, $3, $4}')
if [ -z "$line" ]; then
  echo "disk space: no figure read for $folder"
  exit 1
fi
read -r size_kb used_kb avail_kb <<<"$line"
avail_gb=$((avail_kb / 1048576))
echo "disk space: $folder on a $((size_kb / 1048576)) GB file system, $((used_kb / 1048576)) GB used," \
  "$avail_gb GB free, floor $min_gb GB"
if [ "$avail_gb" -lt "$min_gb" ]; then
  echo "FAIL disk space: $avail_gb GB free is below the floor of $min_gb GB"
  exit 1
fi
echo "PASS disk space"
