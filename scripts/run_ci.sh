#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends on a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

step model /usr/bin/python3 -m pytest -q tests/test_model.py tests/test_scripts.py tests/test_handoff.py tests/test_scan_description.py tests/test_eco.py
step function-lane signoff run signoff/kkr_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/kkr_lane
step function-tile signoff run signoff/kkr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/kkr_tile
step latency tests/run_latency.sh
step typical tests/run_typical.sh
step flow-tile make --no-print-directory ci-tile
step early-lane make --no-print-directory ci-lane

echo "CI: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
