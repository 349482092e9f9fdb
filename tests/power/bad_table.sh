#!/bin/sh
# Power breakdown on truncated and garbled tables

set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Make a small level: two input bits through port and hold buffers into registers
cat > "$work/mini.v" <<'VERILOG'
module mini (clk, in_data, out_data);
 input clk;
 input [1:0] in_data;
 output [1:0] out_data;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire clknet_0_clk;
 wire spare_c00_lo;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(in_data[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(in_data[1]),
    .Y(net2));
 HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net3));
 DFFHQNx1_ASAP7_75t_R \u_reg.q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net3),
    .QN(net4));
 DFFHQNx1_ASAP7_75t_R \u_reg.q[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net2),
    .QN(net5));
 INVx1_ASAP7_75t_R _1_ (.A(net4),
    .Y(net6));
 BUFx2_ASAP7_75t_R output3 (.A(net6),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_R output4 (.A(net5),
    .Y(out_data[1]));
 TIELOx1_ASAP7_75t_L spare_c00_tie (.L(spare_c00_lo));
 AND2x2_ASAP7_75t_L spare_c00_and2_0 (.A(spare_c00_lo),
    .B(spare_c00_lo));
endmodule
VERILOG
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/header.tsv"
cat "$work/header.tsv" - > "$work/good.tsv" <<'TABLE'
DECAP_0	DECAPx2_ASAP7_75t_R	0.0	0.0	0.0	0.0
clkbuf_0_clk	BUFx4_ASAP7_75t_R	2e-6	3e-6	1e-8	5.01e-6
input1	BUFx2_ASAP7_75t_R	1e-7	4e-7	1e-9	5.01e-7
input2	BUFx2_ASAP7_75t_R	1e-7	4e-7	1e-9	5.01e-7
hold1	HB1xp67_ASAP7_75t_R	2e-7	1e-7	1e-9	3.01e-7
u_reg.q[0]$_DFF_P_	DFFHQNx1_ASAP7_75t_R	1e-6	1e-7	2e-9	1.102e-6
u_reg.q[1]$_DFF_P_	DFFHQNx1_ASAP7_75t_R	1e-6	1e-7	2e-9	1.102e-6
_1_	INVx1_ASAP7_75t_R	5e-8	5e-8	1e-9	1.01e-7
output3	BUFx2_ASAP7_75t_R	1e-7	2e-7	1e-9	3.01e-7
output4	BUFx2_ASAP7_75t_R	1e-7	2e-7	1e-9	3.01e-7
spare_c00_tie	TIELOx1_ASAP7_75t_L	0.0	0.0	1e-9	1e-9
spare_c00_and2_0	AND2x2_ASAP7_75t_L	0.0	0.0	1e-9	1e-9
FILLER_0	FILLERxp5_ASAP7_75t_R	0.0	0.0	0.0	0.0
TABLE

run() {
  python3 scripts/power_breakdown.py --level mini --netlist "$2" --table "$1" --port in_data \
    --output "$work/report.txt" > "$work/run.log" 2>&1
}

# See the intact table pass first
echo "bad_table: intact table"
if ! run "$work/good.tsv" "$work/mini.v"; then
  cat "$work/run.log"
  echo "bad_table: FAIL the intact table did not pass"
  exit 1
fi
grep "^level" "$work/report.txt"
grep "^spare cells" "$work/report.txt"

# Make the bad copies
sed '$s/\t[^\t]*\t[^\t]*$//' "$work/good.tsv" > "$work/truncated.tsv"
head -c 400 "$work/good.tsv" > "$work/cut.tsv"
sed 's/^input1\tBUFx2_ASAP7_75t_R\t1e-7/input1\tBUFx2_ASAP7_75t_R\t1e-7x/' "$work/good.tsv" > "$work/garbled.tsv"
sed '1s/switching_w/switching/' "$work/good.tsv" > "$work/header_wrong.tsv"
sed 's/^hold1\tHB1xp67_ASAP7_75t_R\t2e-7/hold1\tHB1xp67_ASAP7_75t_R\t9e-7/' "$work/good.tsv" > "$work/sum_wrong.tsv"
grep -v '^_1_' "$work/good.tsv" > "$work/dropped.tsv"
cp "$work/header.tsv" "$work/empty.tsv"

failed=0
for case in truncated cut garbled header_wrong sum_wrong dropped empty missing; do
  echo "bad_table: $case table"
  if run "$work/$case.tsv" "$work/mini.v"; then
    echo "bad_table: FAIL the $case table passed"
    failed=1
  else
    grep "ERROR" "$work/run.log"
  fi
done
# A cell with no output pin is taken only where it is named as a spare: the same open AND gate
# under another name must fail
echo "bad_table: open output on a cell not named as a spare"
sed 's/spare_c00_and2_0/loose_and2_0/' "$work/mini.v" > "$work/loose.v"
sed 's/^spare_c00_and2_0/loose_and2_0/' "$work/good.tsv" > "$work/loose.tsv"
if run "$work/loose.tsv" "$work/loose.v"; then
  echo "bad_table: FAIL a cell with no output pin passed under a name that is not a spare's"
  failed=1
elif grep -q "ERROR 1 cells have no known output pin, such as loose_and2_0" "$work/run.log"; then
  grep "ERROR" "$work/run.log"
else
  cat "$work/run.log"
  echo "bad_table: FAIL the open cell was not named as the fault"
  failed=1
fi
echo "bad_table: missing netlist"
if run "$work/good.tsv" "$work/missing.v"; then
  echo "bad_table: FAIL a missing netlist passed"
  failed=1
else
  grep "ERROR" "$work/run.log"
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "bad_table: PASS, every bad input failed"
