#!/usr/bin/env bash
# Sign-off of every level, each run recorded into runs/signoff.csv, and the project's own checks on the built
# layouts. Every step runs even when an earlier one fails; the summary lists each, and the exit status is that of
# the worst.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
results=()
failed=0

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  mkdir -p build/signoff_logs
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name  (log $log)")
    failed=$((failed + 1))
  fi
  tail -n 5 "$log"
}

step signoff_beam_quad signoff run signoff/beam_quad.toml -j "$jobs" --record --out build/signoff/beam_quad
step signoff_wheatear_mbg signoff run signoff/wheatear_mbg.toml -j "$jobs" --record --out build/signoff/wheatear_mbg
step scan_sim make --no-print-directory scan-sim
step reset_sim make --no-print-directory reset-sim
step netlist_latency make --no-print-directory netlist-latency
step flat_timing make --no-print-directory flat-timing
step level_stats make --no-print-directory level-stats

printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
test $failed -eq 0
