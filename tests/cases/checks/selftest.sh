#!/usr/bin/env bash
# Each own check is run on an input built to break it, and on a clean one
# where such an input exists.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/checks/selftest
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND...
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -ne 0 ] && outcome=fail
  if [ "$outcome" = "$want" ] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "ok: $name"
    passed=$((passed + 1))
  else
    echo "wrong: $name (exit $status, expected to $want with '$pattern'), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# reset X propagation
python3 tests/cases/checks/xprop_bad_rtl.py "$out/xprop_rtl" > /dev/null
expect xprop_no_reset fail "X or Z on reg_ack" \
  python3 scripts/checks/xprop_reset.py --design "$out/xprop_rtl/design.json" --work "$out/xprop"

# scan shift
python3 tests/cases/checks/scan_example.py "$out/scan/eqrx_scan.v" > /dev/null
python3 tests/cases/checks/scan_cut.py "$out/scan/eqrx_scan.v" "$out/scan/eqrx_scan_cut.v" > /dev/null
expect scan_whole pass "PASS, 10 chains" \
  python3 scripts/checks/scan_shift.py "$out/scan/eqrx_scan.v" --work "$out/scan/whole"
expect scan_cut fail "broken" \
  python3 scripts/checks/scan_shift.py "$out/scan/eqrx_scan_cut.v" --work "$out/scan/cut"

# clock slew
openroad -no_init -threads 4 -exit tests/cases/checks/clock_tree_example.tcl > "$out/clock_example.log" 2>&1
example=build/checks/clock_example

# The example's parasitics are estimated from placement and written as SPEF.
# Clock nets are estimated only once the clocks are propagated, so the first
# file holds the data nets alone.
cat > "$out/clock_spef.tcl" <<EOF
read_db $example/clock_example.odb
read_liberty \$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc $example/clock_example.sdc
source \$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $out/clock_data_nets.spef
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/clock_example.spef
EOF
openroad -no_init -exit "$out/clock_spef.tcl" > "$out/clock_spef.log" 2>&1
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 4 PF/' "$out/clock_example.spef" > "$out/clock_example_4x.spef"

# clock_slew SLOW_SPEF FAST_SPEF MODE SDC
clock_slew() {
  env CHECK_ODB=$example/clock_example.odb CHECK_SPEF_SLOW="$1" CHECK_SPEF_FAST="$2" CHECK_MODES="$3 $4" \
    openroad -no_init -exit scripts/checks/clock_slew.tcl
}
spef="$out/clock_example.spef"
bound=tests/cases/checks/clock_slew_bound.sdc
expect clock_slew_none pass "NO LIMIT" clock_slew "$spef" "$spef" none $example/clock_example.sdc
expect clock_slew_loose pass "mode loose: PASS" clock_slew "$spef" "$spef" loose tests/cases/checks/clock_slew_loose.sdc
expect clock_slew_tight fail "over the limit" clock_slew "$spef" "$spef" tight tests/cases/checks/clock_slew_tight.sdc
expect clock_slew_bound pass "mode bound: PASS" clock_slew "$spef" "$spef" bound $bound
expect clock_slew_slow_4x fail ", clk, slow" clock_slew "$out/clock_example_4x.spef" "$spef" bound $bound
expect clock_slew_fast_missing fail "missing $out/clock_example_fast.spef" \
  clock_slew "$spef" "$out/clock_example_fast.spef" bound $bound
expect clock_slew_fast_unset fail "CHECK_SPEF_FAST is not set" clock_slew "$spef" "" bound $bound
expect clock_slew_fast_data_nets fail "clock drivers at fast" \
  clock_slew "$spef" "$out/clock_data_nets.spef" bound $bound

# TopMetal2 spacing
python="${PYTHON_EXE:-python3}"
"$python" tests/cases/checks/tm2_lines.py "$out/tm2_3.gds" --space 3 > /dev/null
"$python" tests/cases/checks/tm2_lines.py "$out/tm2_6.gds" --space 6 > /dev/null
expect tm2_3um fail "violation: space 3.000 um" "$python" scripts/checks/tm2_spacing.py "$out/tm2_3.gds"
expect tm2_6um pass "PASS" "$python" scripts/checks/tm2_spacing.py "$out/tm2_6.gds"

# clock offsets for the tree balancing: two sinks under one leaf cell, and
# extractions that name another sink or hold a word for an arrival
printf 'a/CLK\tleaf_1\t1.0\nb/CLK\tleaf_1\t1.2\n' > "$out/offsets_estimate.tsv"
printf 'a/CLK\tleaf_1\t1.1\nb/CLK\tleaf_1\t1.4\n' > "$out/offsets_extraction.tsv"
printf 'a/CLK\tleaf_1\t1.1\nc/CLK\tleaf_1\t1.4\n' > "$out/offsets_other_sink.tsv"
printf 'a/CLK\tleaf_1\t1.1\nb/CLK\tleaf_1\tlate\n' > "$out/offsets_word.tsv"
expect offsets_mean pass "offsets +0.150 to +0.150 ns" \
  python3 scripts/flow/clock_offsets.py --estimate "$out/offsets_estimate.tsv" \
  --extraction "$out/offsets_extraction.tsv" --source selftest --out "$out/offsets.tsv"
expect offsets_other_sink fail "in one file only" \
  python3 scripts/flow/clock_offsets.py --estimate "$out/offsets_estimate.tsv" \
  --extraction "$out/offsets_other_sink.tsv" --source selftest --out "$out/offsets.tsv"
expect offsets_word fail "'late' is not a number" \
  python3 scripts/flow/clock_offsets.py --estimate "$out/offsets_estimate.tsv" \
  --extraction "$out/offsets_word.tsv" --source selftest --out "$out/offsets.tsv"

# the balancing's reading of the offsets table: a copy of the script beside
# a table with a word for an offset, and beside no table
mkdir -p "$out/offsets_flow"
cp flow/clock_balance.tcl "$out/offsets_flow/"
printf '# header\na/CLK\tlate\n' > "$out/offsets_flow/clock_offsets.tsv"
printf 'read_db build/checks/clock_example/clock_example.odb\nsource %s\n' "$out/offsets_flow/clock_balance.tcl" > "$out/offsets_flow/run.tcl"
expect offsets_table_word fail "FLW-0977" openroad -no_init -exit "$out/offsets_flow/run.tcl"
rm "$out/offsets_flow/clock_offsets.tsv"
expect offsets_table_missing fail "FLW-0976" openroad -no_init -exit "$out/offsets_flow/run.tcl"

echo "checks selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
