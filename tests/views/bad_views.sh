#!/bin/sh
# View check on hand-off views with one LEF pin taken out, and with one Liberty
# pin's direction turned round

set -u
level=${1:?level name}
views=${2:?folder of the hand-off views of the level}
folder=build/checks/views
mkdir -p "$folder"

check() {
  python3 scripts/check_views.py --top "$level" --netlist "$views/$level.v" --lef "$1" --lib "$2"
}

echo "bad_views: views of $level in $views"
check "$views/$level.lef" "$views/${level}_ss.lib" || exit 1

# a LEF without the abstract's pin clk: the PIN statement and its body go
awk -v pin=clk '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} skip && $1 == "END" && $2 == pin {skip = 0}' \
  "$views/$level.lef" > "$folder/${level}_no_clk.lef"
check "$folder/${level}_no_clk.lef" "$views/${level}_ss.lib" > "$folder/no_clk.log" 2>&1
status=$?
cat "$folder/no_clk.log"
if [ "$status" -eq 0 ] || ! grep -q "port clk of the netlist is missing" "$folder/no_clk.log"; then
  echo "bad_views: FAIL the check passed a LEF without clk"
  exit 1
fi

# a Liberty view whose clk pin is an output
sed -E '/pin\("?clk"?\) *\{/{n;s/direction : input;/direction : output;/}' \
  "$views/${level}_ss.lib" > "$folder/${level}_clk_out.lib"
check "$views/$level.lef" "$folder/${level}_clk_out.lib" > "$folder/clk_out.log" 2>&1
status=$?
cat "$folder/clk_out.log"
if [ "$status" -eq 0 ] || ! grep -q "pin clk is output, the netlist's port is input" "$folder/clk_out.log"; then
  echo "bad_views: FAIL the check passed a Liberty view whose clk is an output"
  exit 1
fi
echo "bad_views: PASS, the missing pin and the turned direction were caught"
