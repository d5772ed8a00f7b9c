#!/usr/bin/env bash
# Bias loop and exchange latency, each in its own simulation that probes inside the lane.
# Usage: tests/run_latency.sh [--loop-bound N] [--exchange-bound N]
set -euo pipefail
cd "$(dirname "$0")/.."

loop_bound=9
exchange_bound=5
while [ $# -gt 0 ]; do
  case "$1" in
    --loop-bound) loop_bound="$2"; shift 2 ;;
    --exchange-bound) exchange_bound="$2"; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

out=build/tb/latency
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/kkr_lane.json"))["files"]))')

status=0
for test in bias_loop_cycles exchange_latency; do
  bound=$loop_bound
  [ "$test" = exchange_latency ] && bound=$exchange_bound
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --top "$test" -Mdir "$out/$test" \
    $rtl tb/cells/ICGx1_ASAP7_75t_R.sv "tests/$test.sv" > "$out/$test.build.log" 2>&1 || {
    echo "$test: build failed, see $out/$test.build.log" >&2
    status=1
    continue
  }
  if ! "$out/$test/V$test" +bound="$bound" | tee "$out/$test.log" | grep -v '^- '; then
    status=1
  fi
  grep -q -E "^(BIAS LOOP|EXCHANGE) PASS" "$out/$test.log" || status=1
done
exit $status
