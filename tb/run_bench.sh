#!/bin/bash
# Build the testbench once and run every sign-off run of designs/sod_array.json
set -uo pipefail
cd "$(dirname "$0")/.."

obj=build/bench/obj
logs=build/bench/logs
period_ns=${PERIOD_NS:-0.952}
extra_args=${BENCH_ARGS:-}
mkdir -p "$obj" "$logs"
# shellcheck source=../tools/simulator.sh
source tools/simulator.sh || { echo "cannot read tools/simulator.sh"; exit 1; }

# The RTL files carry no timescale while the testbench does, so warnings are
# reported but not fatal. --no-build reuses the last build.
if [ "${1:-}" != "--no-build" ] && ! "${VERILATE[@]}" --binary --timing -j 4 -Wno-fatal --top-module sod_array_tb \
     -f tb/files.f -Mdir "$obj" -o Vbench > "$logs/build.log" 2>&1; then
  tail -20 "$logs/build.log"
  echo "bench build failed"
  exit 1
fi

mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/sod_array.json"))["bench"]["plusargs"]:
    print(entry)
')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs in designs/sod_array.json"
  exit 1
fi

failures=0
start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -c 'A-Za-z0-9_\n' '_')
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$obj/Vbench" $entry $extra_args +period_ns="$period_ns" > "$logs/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  # Lines starting with "- " are the simulator's closing notes.
  last=$(grep -v '^- ' "$logs/$name.log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$logs/$name.log"; then
    failures=$((failures + 1))
  fi
  printf '%-26s %6.2f s  %s\n' "$entry" "$seconds" "$last"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'total %.2f s for %d runs, %d failed\n' "$total" "${#runs[@]}" "$failures"

[ "$failures" -eq 0 ]
