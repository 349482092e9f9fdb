#!/bin/sh
# Floorplan check on a placed level with a flip-flop of the design left without scan

set -u
level=${1:?level, tile or top}
good=${2:?DEF of a good placed level}
folder=build/checks/floorplan
mkdir -p "$folder"

# Give one spare flip-flop another name, so that the check must take it for a flip-flop of the design
# that has no scan
sed 's/spare_c00_dff_0/stray_dff_0/g' "$good" > "$folder/$level.no_scan.def"
if cmp -s "$good" "$folder/$level.no_scan.def"; then
  echo "bad_scan: FAIL no spare flip-flop to rename in $good"
  exit 1
fi

echo "bad_scan: checking $folder/$level.no_scan.def"
FLOORPLAN_LEVEL=$level FLOORPLAN_DEF=$folder/$level.no_scan.def openroad -exit -no_splash -no_init -threads 2 \
  scripts/check_floorplan.tcl > "$folder/$level.no_scan.log" 2>&1
status=$?
grep -E "full scan" "$folder/$level.no_scan.log"
if [ $status -eq 0 ]; then
  echo "bad_scan: FAIL the check passed a flip-flop without scan"
  exit 1
fi
grep -q "^FAIL full scan: [0-9]* scan flip-flops, 1 others" "$folder/$level.no_scan.log" || {
  echo "bad_scan: FAIL the check failed for another reason"; exit 1; }
echo "bad_scan: the flip-flop without scan was caught, as it must"
