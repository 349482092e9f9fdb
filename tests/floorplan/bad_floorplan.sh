#!/bin/sh
# Floorplan check on a wrong floorplan

set -u
level=${1:?level, tile or top}
good=${2:?DEF of a good floorplan}
folder=build/checks/floorplan
mkdir -p "$folder"

case "$level" in
  tile)
    fault=pin-edge
    expected="^FAIL pin edges: 1 of"
    ;;
  top)
    fault=tile-moved
    expected="^FAIL north row channels"
    ;;
  *)
    echo "bad_floorplan: FAIL unknown level $level"
    exit 1
    ;;
esac

run_check() {
  FLOORPLAN_LEVEL=$level FLOORPLAN_DEF=$1 openroad -exit -no_splash -no_init -threads 2 \
    scripts/check_floorplan.tcl > "$2" 2>&1
  status=$?
  grep -E "^(PASS|FAIL) |^floorplan: |passed, .* failed" "$2"
  return $status
}

# the fault's check must pass on the good floorplan
echo "bad_floorplan: check on $good"
run_check "$good" "$folder/${level}_good.log"
if grep -qE "$expected" "$folder/${level}_good.log" || ! grep -q "passed, .* failed" "$folder/${level}_good.log"; then
  echo "bad_floorplan: FAIL the good floorplan does not give a clean reference"
  exit 1
fi

# and fail on the copy with the fault
python3 tests/floorplan/make_bad_floorplan.py --def "$good" --fault "$fault" --output "$folder/${level}_$fault.def" || exit 1
echo "bad_floorplan: check on $folder/${level}_$fault.def"
if run_check "$folder/${level}_$fault.def" "$folder/${level}_$fault.log"; then
  echo "bad_floorplan: FAIL the check passed a floorplan with a fault ($fault)"
  exit 1
fi
if ! grep -qE "$expected" "$folder/${level}_$fault.log"; then
  echo "bad_floorplan: FAIL the check did not report the fault ($fault)"
  exit 1
fi
echo "bad_floorplan: PASS, the $fault fault was caught"
