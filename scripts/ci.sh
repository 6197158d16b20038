#!/usr/bin/env bash
# Checks run on every landing; prints one line per check and 'N passed, M failed'
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# One check: its name, then the command; the log stays under build/ci
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %5d s\n' "$name" $((SECONDS - start))
    tail -n 30 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A check that must fail on a bad input
must_fail() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    printf 'FAIL  %-24s passed a bad input\n' "$name"
  else
    passed=$((passed + 1))
    printf 'PASS  %-24s rejected its bad input\n' "$name"
  fi
}

# signoff's verdict: FAIL or ERROR exits non-zero, and a PARTIAL run with a failed check is no pass either
signoff_check() {
  local config=$1 folder=$2
  shift 2
  signoff run "$config" --out "$folder" "$@" || return 1
  python3 scripts/signoff_verdict.py "$folder/report.json"
}

# The flow runs in the background while the bench and mutants take the foreground; its openroad
# runs use 8 threads and the mutants take the remaining cores
(make quad-place top-synth > "$out/flow-run.log" 2>&1; echo $? > "$out/flow.status") &
flow_job=$!

check model python3 -m model.selfcheck
must_fail model-bad python3 -m model.selfcheck workload --truth tests/cases/bad_truth/truth.hex
must_fail verdict-bad python3 scripts/signoff_verdict.py tests/cases/signoff_failed_report.json
check signoff-top signoff_check signoff/wheatear_mbg.toml "$out/signoff_top" --only lock,design,bench,coverage,mutants -j 6
check signoff-quad signoff_check signoff/beam_quad.toml "$out/signoff_quad" --only lock,design
check bench-bad make -f tb/bench.mk bench-bad
# The flow's extraction keeps the session's wires, where one in the session makes the next detailed route stop
check extract-wires bash scripts/check_extract_wires.sh "$out/extract_wires"

wait $flow_job
check flow sh -c "tail -n 20 $out/flow-run.log; exit \$(cat $out/flow.status)"
check early-quad signoff_check signoff/beam_quad.toml "$out/early_quad" --early build/beam_quad/place.odb
check early-top signoff_check signoff/wheatear_mbg.toml "$out/early_top" --early build/wheatear_mbg/synth.v
check floorplan python3 scripts/check_floorplan.py build/beam_quad/reports/place.txt
must_fail floorplan-bad python3 scripts/check_floorplan.py tests/cases/floorplan_unparsed_line.txt
check floorplan-wide sh -c "python3 scripts/check_floorplan.py tests/cases/floorplan_top_wide.txt > $out/top_wide.txt; \
  test \$? -eq 1 && grep -q 'FAIL wheatear_mbg: die aspect 5.621' $out/top_wide.txt"

# Flat SPEF join: a coupling capacitor listed under either of its nets is grounded on this net's node,
# and a line it cannot parse, or a coupling capacitor on neither node of the net, stops it
check flat-spef sh -c "python3 scripts/flat_spef.py --top tests/cases/flat_spef_coupling.spef --out $out/coupling.spef \
  && sed -n '/D_NET net_a/,/END/p' $out/coupling.spef | grep -qx '3 u_b:A 0.001'"
must_fail flat-spef-bad python3 scripts/flat_spef.py --top tests/cases/flat_spef_unparsed.spef --out "$out/unparsed.spef"
check crossing-table python3 scripts/crossing_table.py --run "t10 with q9d" tests/cases/crossings_t10.json "$out/crossings.inc"
must_fail crossing-table-bad python3 scripts/crossing_table.py --run "t10 with q9d" tests/cases/crossings_missing_position.json \
  "$out/crossings_bad.inc"

# Port budgets from saved session results of the routed partition: a passing session, a line cut short,
# and a session whose negative slack is listed as a miss
check port-budgets python3 scripts/port_budgets.py --parse-only tests/cases/port_budgets_fast_func.txt
check port-budgets-unparsed sh -c "python3 scripts/port_budgets.py --parse-only tests/cases/port_budgets_unparsed.txt \
  > $out/port_budgets_unparsed.txt; test \$? -eq 1 && \
  grep -q 'FAIL tests/cases/port_budgets_unparsed.txt:189: cannot parse' $out/port_budgets_unparsed.txt"
check port-budgets-negative sh -c "python3 scripts/port_budgets.py --parse-only tests/cases/port_budgets_slow_func.txt \
  > $out/port_budgets_negative.txt && \
  grep -q 'MISS own_in setup slow func: worst slack -0.109 ns' $out/port_budgets_negative.txt"
check handoff-pins python3 scripts/check_handoff.py --only abstract --lef tests/cases/handoff_pins.lef \
  --gds tests/cases/handoff_pins.gds --report "$out/handoff_pins.txt"
check handoff-pin-moved sh -c "python3 scripts/check_handoff.py --only abstract --lef tests/cases/handoff_pin_moved.lef \
  --gds tests/cases/handoff_pins.gds --report $out/handoff_pin_moved.txt; test \$? -eq 1"
must_fail flat-spef-foreign python3 scripts/flat_spef.py --top tests/cases/flat_spef_foreign_coupling.spef --out "$out/foreign.spef"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
