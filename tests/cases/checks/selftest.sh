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
expect clock_slew_none pass "NO LIMIT" \
  env CHECK_ODB=build/checks/clock_example/clock_example.odb \
  CHECK_MODES="none build/checks/clock_example/clock_example.sdc" \
  openroad -no_init -exit scripts/checks/clock_slew.tcl
expect clock_slew_loose pass "mode loose: PASS" \
  env CHECK_ODB=build/checks/clock_example/clock_example.odb CHECK_MODES="loose tests/cases/checks/clock_slew_loose.sdc" \
  openroad -no_init -exit scripts/checks/clock_slew.tcl
expect clock_slew_tight fail "over the limit" \
  env CHECK_ODB=build/checks/clock_example/clock_example.odb CHECK_MODES="tight tests/cases/checks/clock_slew_tight.sdc" \
  openroad -no_init -exit scripts/checks/clock_slew.tcl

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
