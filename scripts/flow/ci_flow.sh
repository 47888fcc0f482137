#!/usr/bin/env bash
# The flow through global placement, held to its constraints, its macros and
# supplies, the early sign-off checks and the floorplan and scan targets.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/flow}
out=build/flow-ci
results=$work/results/ihp-sg13g2/eqrx/base
placed=$results/3_3_place_gp.odb
rm -rf "$out"
mkdir -p "$out"

make flow-gpl WORK="$PWD/$work"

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

exit $status
