#!/usr/bin/env bash
# The flow through global placement, held to its constraints, its macros and
# supplies, the early sign-off checks and the floorplan and scan targets, for
# the base's strip and the derivative's 2:1 outline.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/flow}
work_2to1=${WORK_2TO1:-build/flow_2to1}
out=build/flow-ci
results=$work/results/ihp-sg13g2/eqrx/base
placed=$results/3_3_place_gp.odb
placed_2to1=$work_2to1/results/ihp-sg13g2/eqrx/base/3_3_place_gp.odb
rm -rf "$out"
mkdir -p "$out"

make flow-gpl WORK="$PWD/$work"

# The derivative is placed from the base's netlist while the base is checked.
make flow-gpl LAYOUT=2to1 WORK="$PWD/$work_2to1" > "$out/flow_2to1.log" 2>&1 &
derivative=$!

export ODB=$placed OUT=$out
export LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

status=0
UNCONSTRAINED=1 SDC=constraints/repair/eqrx.sdc openroad -no_splash -no_init -threads 4 -exit scripts/flow/ci_checks.tcl 2>&1 | tee -a "$out/checks.log" || status=1
for sdc in constraints/func/eqrx.sdc constraints/func/eqrx_150.sdc constraints/shift/eqrx.sdc; do
  SDC=$sdc openroad -no_splash -no_init -threads 4 -exit scripts/flow/ci_checks.tcl 2>&1 | tee -a "$out/checks.log" || status=1
done
openroad -no_splash -no_init -threads 4 -exit scripts/flow/ci_checks.tcl 2>&1 | tee -a "$out/checks.log" || status=1

signoff run signoff/eqrx_150.toml --early "$placed" --out "$out/signoff_150" -j 4 || status=1
signoff run signoff/eqrx.toml --early "$placed" --out "$out/signoff" -j 4 || status=1

openroad -python -no_splash -exit scripts/flow/check_floorplan.py --odb "$placed" 2>&1 | tee "$out/floorplan.log" || status=1

# the derivative
if wait $derivative; then
  export ODB=$placed_2to1 OUT=$out/2to1
  mkdir -p "$OUT"
  for sdc in constraints/func/eqrx_150.sdc constraints/shift/eqrx.sdc; do
    SDC=$sdc openroad -no_splash -no_init -threads 4 -exit scripts/flow/ci_checks.tcl 2>&1 | tee -a "$out/checks_2to1.log" || status=1
  done
  openroad -no_splash -no_init -threads 4 -exit scripts/flow/ci_checks.tcl 2>&1 | tee -a "$out/checks_2to1.log" || status=1
  signoff run signoff/eqrx_2to1_150.toml --early "$placed_2to1" --out "$out/signoff_2to1_150" -j 4 || status=1
  openroad -python -no_splash -exit scripts/flow/check_floorplan.py --layout 2to1 --limits signoff/eqrx_2to1_150.limits.toml \
    --odb "$placed_2to1" 2>&1 | tee "$out/floorplan_2to1.log" || status=1
else
  tail -20 "$out/flow_2to1.log"
  echo "ci_flow: the derivative's flow through global placement failed"
  status=1
fi

exit $status
