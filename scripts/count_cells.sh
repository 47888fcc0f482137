#!/usr/bin/env bash
# usage: scripts/count_cells.sh TAPS [build folder]
set -euo pipefail
cd "$(dirname "$0")/.."

taps=${1:?taps}
out=${2:-build/count}
mkdir -p "$out"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# kit cells and macros are black boxes here
cat > "$out/blackboxes.sv" <<'VERILOG'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
VERILOG

cat > "$out/count_$taps.ys" <<YOSYS
read_slang --ignore-assertions -G TAPS=$taps --top eqrx $files $out/blackboxes.sv
hierarchy -top eqrx
synth -top eqrx -flatten
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean
tee -o $out/count_$taps.stat stat -liberty $lib
YOSYS

TMPDIR=/tmp yosys -q -l "$out/count_$taps.log" "$out/count_$taps.ys" > /dev/null
total=$(awk '/ cells$/ {print $1; exit}' "$out/count_$taps.stat")
buffers=$(awk '$NF == "sg13g2_buf_1" {print $1}' "$out/count_$taps.stat")
flops=$(awk '$NF == "sg13g2_dfrbpq_1" {print $1}' "$out/count_$taps.stat")
area=$(awk -F: '/Chip area/ {gsub(/ /, "", $2); print $2}' "$out/count_$taps.stat")
echo "TAPS $taps cells $total logic_cells $((total - ${buffers:-0})) flops $flops area_um2 $area"
