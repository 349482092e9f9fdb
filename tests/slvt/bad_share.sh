#!/bin/sh
# SLVT share check on a netlist or DEF with every cell swapped to SLVT

set -u
good=${1:?netlist or DEF of a level}
folder=build/checks/slvt
mkdir -p "$folder"
name=$(basename "$good")
bad="$folder/all_slvt_$name"

echo "bad_share: share of $good"
python3 scripts/slvt_share.py "$good"

# swap the R and L flavours of every standard cell to SL
sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' "$good" > "$bad"
echo "bad_share: share of $bad"
python3 scripts/slvt_share.py "$bad" > "$folder/bad_share.log" 2>&1
status=$?
cat "$folder/bad_share.log"
if [ "$status" -eq 0 ]; then
  echo "bad_share: FAIL the check passed a level with every cell in SLVT"
  exit 1
fi
if ! grep -q "^slvt: FAIL SLVT share 100.0%" "$folder/bad_share.log"; then
  echo "bad_share: FAIL the check did not report the share"
  exit 1
fi
echo "bad_share: PASS, the share above the cap was caught"
