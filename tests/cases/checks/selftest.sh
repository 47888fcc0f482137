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

# wire corrections for the tree balancing: one net fitted, and extractions
# that name another net or hold a word for a capacitance
printf 'net\tkind\trule\tregion\tloads\tsteiner_um\tcap_ff\na\tleaf\tdefault\twest\t3\t100\t18\n' > "$out/wire_estimate.tsv"
header='net\tkind\trule\tregion\tloads\tcap_ff\tres_ohm\tMetal1\tMetal2\tMetal3\tMetal4\tMetal5\tVia1\tVia2\n'
printf "${header}a\tleaf\tdefault\twest\t3\t22\t128.4\t0\t60\t50\t0\t0\t2\t2\n" > "$out/wire_extraction.tsv"
printf "${header}b\tleaf\tdefault\twest\t3\t22\t128.4\t0\t60\t50\t0\t0\t2\t2\n" > "$out/wire_other_net.tsv"
printf "${header}a\tleaf\tdefault\twest\t3\twide\t128.4\t0\t60\t50\t0\t0\t2\t2\n" > "$out/wire_word.tsv"
expect wire_fit pass $'west\t1\t1.1000\t0.4400\t0.2000\t20.00' \
  python3 scripts/flow/clock_wire_fit.py fit --nets "$out/wire_estimate.tsv" "$out/wire_extraction.tsv" \
  --source selftest --out "$out/wire_fit.tsv"
expect wire_fit_other_net fail "in one database only" \
  python3 scripts/flow/clock_wire_fit.py fit --nets "$out/wire_estimate.tsv" "$out/wire_other_net.tsv" \
  --source selftest --out "$out/wire_fit.tsv"
expect wire_fit_word fail "cap_ff is 'wide', not a number" \
  python3 scripts/flow/clock_wire_fit.py fit --nets "$out/wire_estimate.tsv" "$out/wire_word.tsv" \
  --source selftest --out "$out/wire_fit.tsv"

# Copies of the scripts balance an example tree on a complete table, one
# without the class of the branch driver on the trunk, one with a word for
# a value, one of per-sink offsets and none.
openroad -no_init -threads 4 -exit tests/cases/checks/clock_wire_example.tcl > "$out/clock_wire_example.log" 2>&1
wire="$out/wire_flow"
mkdir -p "$wire"
cp flow/clock_balance.tcl flow/clock_wire.tcl "$wire/"
{
  printf '# generated by scripts/flow/clock_wire_fit.py from selftest\n'
  printf 'kind\trule\tregion\tnets\tlength_factor\tres_ohm_um\tcap_ff_um\tpin_ohm\n'
  printf 'root\tdefault\t-\t1\t1.0\t0.44\t0.18\t20\n'
  printf 'trunk\tclock_trunk:0.16/0.2/0.4/0.4/0.4\t-\t1\t1.0\t0.44\t0.135\t66\n'
  printf 'tap\tdefault\t-\t1\t1.0\t0.44\t0.17\t70\n'
  for kind in branch leaf gate pad; do
    for region in west equalizer carrier decoder port outside; do
      printf '%s\tdefault\t%s\t1\t1.02\t0.44\t0.19\t45\n' $kind $region
    done
  done
} > "$out/wire_complete.tsv"
cat > "$wire/run.tcl" <<EOF
read_db build/checks/clock_wire_example/clock_wire_example.odb
read_liberty \$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source flow/setrc.tcl
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_afe -period 15 [get_ports clk_afe]
create_clock -name clk_reg -period 20 [get_ports clk_reg]
source $wire/clock_balance.tcl
EOF
export CLOCK_WIRE_TABLE="$wire/clock_wire.tsv"
cp "$out/wire_complete.tsv" "$wire/clock_wire.tsv"
expect wire_table_complete pass "FLW-0987" openroad -no_init -exit "$wire/run.tcl"
grep -v '^tap' "$out/wire_complete.tsv" > "$wire/clock_wire.tsv"
expect wire_table_class fail "FLW-0979" openroad -no_init -exit "$wire/run.tcl"
sed 's/0\.135/thin/' "$out/wire_complete.tsv" > "$wire/clock_wire.tsv"
expect wire_table_word fail "FLW-0977" openroad -no_init -exit "$wire/run.tcl"
printf '# generated by scripts/flow/clock_offsets.py from selftest\na/CLK\t-0.0581\n' > "$wire/clock_wire.tsv"
expect wire_table_sinks fail "FLW-0978" openroad -no_init -exit "$wire/run.tcl"
rm "$wire/clock_wire.tsv"
expect wire_table_missing fail "FLW-0976" openroad -no_init -exit "$wire/run.tcl"

# The mapping of a metal-only change refuses a list of spares to keep out
# that names a cell other than a spare, or a spare that the layout lacks.
# The example tree's database stands in for the layout: both stops come
# before the change is read.
printf 'u_afe_fifo/_1710_ A\n' > "$out/avoid_other.txt"
printf 'spare_00_0_mux2_1_0 A1\n' > "$out/avoid_missing.txt"
touch "$out/avoid_change.tcl"
expect eco_avoid_not_spare fail "not a spare's pin: u_afe_fifo/_1710_ A" \
  env ODB=$example/clock_example.odb CHANGE="$out/avoid_change.tcl" OUT="$out/avoid.odb" \
  NETS="$out/avoid_nets.txt" AVOID="$out/avoid_other.txt" openroad -no_init -no_splash -exit flow/eco_apply.tcl
expect eco_avoid_missing fail "FLW-0998" \
  env ODB=$example/clock_example.odb CHANGE="$out/avoid_change.tcl" OUT="$out/avoid.odb" \
  NETS="$out/avoid_nets.txt" AVOID="$out/avoid_missing.txt" openroad -no_init -no_splash -exit flow/eco_apply.tcl

# Standalone hand-off constraints of an example block with eqrx's ports,
# written from the project's constraints and read back against them: as
# written, with one port delay moved by 10 ps, with one delay left out,
# with a command that no tool knows, and without one of the files.
openroad -no_init -threads 4 -exit tests/cases/checks/handoff_example.tcl > "$out/handoff_example.log" 2>&1
handoff_example=build/checks/handoff_example
handoff="$out/handoff"
mkdir -p "$handoff"
cp $handoff_example/eqrx.v "$handoff/eqrx.v"
cp $handoff_example/eqrx_example.spef "$handoff/eqrx_slow_maxrc.spef"
cp $handoff_example/eqrx_example.spef "$handoff/eqrx_fast_minrc.spef"
handoff_files() {
  env LAYOUT=example GRADES=150 ODB=$handoff_example/eqrx_example.odb SPEF_SLOW="$handoff/eqrx_slow_maxrc.spef" \
    SPEF_FAST="$handoff/eqrx_fast_minrc.spef" OUT="$1/sdc" openroad -no_init -no_splash -exit scripts/flow/handoff_sdc.tcl
}
handoff_check() {
  env CHECK_HANDOFF="$1" CHECK_LAYOUT=example CHECK_GRADES=150 CHECK_ODB=$handoff_example/eqrx_example.odb \
    CHECK_SPEF_SLOW="$handoff/eqrx_slow_maxrc.spef" CHECK_SPEF_FAST="$handoff/eqrx_fast_minrc.spef" \
    openroad -no_init -no_splash -exit scripts/checks/handoff_sdc.tcl
}
expect handoff_sdc_written pass "handoff_sdc: 4 files" handoff_files "$handoff"
expect handoff_sdc_same pass "handoff_sdc: PASS" handoff_check "$handoff"
# altered copies of the folder
altered() {
  rm -rf "$out/$1"
  cp -r "$handoff" "$out/$1"
  echo "$out/$1/sdc/example_func_150_slow.sdc"
}
file=$(altered handoff_moved)
awk '!done && /^set_output_delay .* -max .*mac_valid/ { $2 = sprintf("%.6f", $2 + 0.010); done = 1 } { print }' \
  "$file" > "$file.new" && mv "$file.new" "$file"
expect handoff_sdc_moved fail "output mac_valid clk_core rise max rise: .* ns in the hand-off" handoff_check "$out/handoff_moved"
file=$(altered handoff_left_out)
grep -v '^set_input_delay .* -min .*reg_req' "$file" > "$file.new" && mv "$file.new" "$file"
expect handoff_sdc_left_out fail "input delay of reg_req against clk_reg, min, only on the project side" \
  handoff_check "$out/handoff_left_out"
file=$(altered handoff_unknown)
echo "set_clock_source_pin clk_core" >> "$file"
expect handoff_sdc_unknown fail "unreadable" handoff_check "$out/handoff_unknown"
file=$(altered handoff_missing)
rm "$file"
expect handoff_sdc_missing fail "missing .*example_func_150_slow.sdc" handoff_check "$out/handoff_missing"

# The 150 MHz grade's design file is refused when it no longer follows
# design.json at the grade's periods.
expect grade_design_current pass "is current" python3 scripts/flow/grade_design.py --check
sed 's/"period_ns": 6.666/"period_ns": 7.5/' designs/eqrx_150.json > "$out/eqrx_150_stale.json"
expect grade_design_stale fail "differs from design.json" \
  python3 scripts/flow/grade_design.py --check --out "$out/eqrx_150_stale.json"

# RTL assertions, evaluated where the sign-off bench leaves them out
expect assertions_failing fail "Assertion failed" \
  python3 scripts/checks/assertions.py --design tests/cases/checks/assert_bad/design.json --work "$out/assertions" --jobs 1

echo "checks selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
