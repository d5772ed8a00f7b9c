#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The bench cases must match a fresh generation, so the expected outputs are the model's.
python3 tests/gen_bench_cases.py --check

# BUILD
# As sign-off builds the bench, with the project's model of the clock gate cell.
out=build/tb/typical
mkdir -p "$out"
files=$(python3 -c 'import json; d = json.load(open("designs/kkr_lane.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --timescale 1ns/1ps --top kkr_lane_tb -Mdir "$out/obj" \
  $files tb/cells/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1 || {
  echo "typical: build failed, see $out/build.log" >&2
  exit 1
}

# RUN
status=0
timeout 60 "$out/obj/Vkkr_lane_tb" +test=typical +seed=13 +period_ns=0.941 > "$out/run.log" 2>&1 || status=$?
grep -E '^(ERROR|FIGURE|SUMMARY)' "$out/run.log" || true
last=$(grep -v '^- ' "$out/run.log" | tail -1)
echo "typical: exit $status, last line: $last"
[ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]
