#!/bin/bash
# Equivalence of the surviving mutants with the RTL, by k-induction
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/mutant_proofs
# --rtl DIR proves the mutants of another copy of the RTL, such as the ECO's
# patched copy (build/eco/src/rtl), in a work folder of its own.
rtl=rtl
work=$root/build/mutant_proofs
if [ "${1:-}" = "--rtl" ]; then
  rtl=${2:-}
  work=$root/build/mutant_proofs/on_$(echo "$rtl" | tr / _)
  shift 2
fi
limit=${PROOF_TIMEOUT:-900}
survivors=(2 3 10 106 107 108)
self_test_mutants=(106 3)

fail() {
  echo "mutant_proofs: FAIL, cannot run: $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 z3 yosys-abc python3 setsid; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
for number in "${survivors[@]}"; do
  [ -s "$here/mutant_$number.sv" ] && [ -s "$here/mutant_$number.sby" ] || fail "mutant_$number.sv or .sby missing"
done
[ -n "$rtl" ] && [ -s "$root/$rtl/sod_pkg.sv" ] || fail "no RTL in $root/$rtl"
mkdir -p "$work/rtl" "$work/sby" || fail "cannot create $work"

# The tasks run from copies of the .sby files whose paths name the RTL and
# the mutated copies of this run.
cp "$here"/*.sv "$here"/*.svh "$work/sby/" || fail "cannot copy the proof wrappers"
for number in "${survivors[@]}"; do
  sed -e "s#\.\./\.\./rtl/#$root/$rtl/#g" \
      -e "s#\.\./\.\./build/mutant_proofs/rtl/#$work/rtl/#g" \
      -e "s#\.\./\.\./tb/#$root/tb/#g" \
      "$here/mutant_$number.sby" > "$work/sby/mutant_$number.sby" || fail "cannot write mutant_$number.sby"
  if grep -q '\.\./' "$work/sby/mutant_$number.sby"; then
    fail "mutant_$number.sby names a relative path that the run does not map"
  fi
done

# Mutated copies
# Each copy is renamed to MODULE_mutant. The .sby files read MODULE_mutant.sv
# for the proof and MODULE_observable.sv for a change at the same place that
# does reach the outputs.
copy() {
  local name=$1 module=$2 file=$3
  local changes=()
  shift 3
  while [ $# -ge 2 ]; do
    changes+=(--old "$1" --new "$2")
    shift 2
  done
  python3 "$here/mutate.py" "$root/$rtl/$file" "$work/rtl/$name.sv" \
    --module "$module" --rename "${module}_mutant" "${changes[@]}" || fail "cannot make $name"
}

copy sod_acs_mutant sod_acs sod_acs.sv \
  "      sum = candidate[PAIR_HIGH[pair]] - candidate[PAIR_LOW[pair]];" \
  "      sum = (pair == 5 ? {candidate[3][METRIC_BITS-1:1], 1'b0} : candidate[PAIR_HIGH[pair]]) - candidate[PAIR_LOW[pair]];"
copy sod_acs_observable sod_acs sod_acs.sv \
  "      sum = candidate[PAIR_HIGH[pair]] - candidate[PAIR_LOW[pair]];" \
  "      sum = (pair == 5 ? {candidate[3][METRIC_BITS-1:3], 3'b000} : candidate[PAIR_HIGH[pair]]) - candidate[PAIR_LOW[pair]];"
copy sod_histogram_mutant sod_histogram sod_histogram.sv \
  $'    if (rst || start_fire) begin\n      decode_valid_q <= 1\'b0;' \
  $'    if (start_fire) begin\n      decode_valid_q <= 1\'b0;'
copy sod_histogram_observable sod_histogram sod_histogram.sv \
  $'    if (rst || start_fire) begin\n      decode_valid_q <= 1\'b0;' \
  $'    if (rst) begin\n      decode_valid_q <= 1\'b0;'
copy sod_engine_mutant sod_engine sod_engine.sv \
  "forward_tail <= 1'b0;" "forward_tail <= 1'b1;"
copy sod_engine_observable sod_engine sod_engine.sv \
  "forward_tail <= forward_valid;" "forward_tail <= 1'b0;"
copy sod_command_crossing_mutant sod_command_crossing sod_command_crossing.sv \
  "if (clk_reset_status && !clk_reset_seen_q && (command_request_q || relaunch))" \
  "if (clk_reset_status && clk_reset_seen_q && (command_request_q || relaunch))"
copy sod_command_crossing_observable sod_command_crossing sod_command_crossing.sv \
  $'      end else if (!acknowledge_synced) begin\n        acknowledge_void_q <= 1\'b0;' \
  $'      end else if (1\'b0) begin\n        acknowledge_void_q <= 1\'b0;'
# A stuck net is read in two places, so mutant 107 takes two edits.
copy sod_llr_unit_mutant sod_llr_unit sod_llr_unit.sv \
  "    .enable     (sum_valid)," "    .enable     (1'b1)," \
  "      llr_valid <= sum_valid;" "      llr_valid <= 1'b1;"
copy sod_llr_unit_observable sod_llr_unit sod_llr_unit.sv \
  "    .enable     (sum_valid)," "    .enable     (valid),"
copy sod_reorder_mutant sod_reorder sod_reorder.sv \
  "assign write = llr_valid[OWNER] && " "assign write = (OWNER == 1 || llr_valid[OWNER]) && "
copy sod_reorder_observable sod_reorder sod_reorder.sv \
  "assign write = llr_valid[OWNER] && " "assign write = (OWNER != 1 && llr_valid[OWNER]) && "

# One SymbiYosys task, at most two at a time
# Each task runs in a separate session and is ended by its session id when it
# runs out of time (status 124), because the abc engines leave the task's
# process group.
run_task() {
  local number=$1 task=$2
  local dir=$work/mutant_${number}_$task
  local start=$SECONDS status pid process
  (cd "$work/sby" && exec setsid sby -f -d "$dir" "mutant_$number.sby" "$task") > "$dir.log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2> /dev/null; do
    if [ $((SECONDS - start)) -ge "$limit" ]; then
      for process in $(ps -eo pid=,sid= | awk -v session="$pid" '$2 == session {print $1}'); do
        kill "$process" 2> /dev/null
      done
      wait "$pid"
      echo "124 $((SECONDS - start))" > "$dir.result"
      return
    fi
    sleep 2
  done
  wait "$pid"
  status=$?
  echo "$status $((SECONDS - start))" > "$dir.result"
}

run_tasks() {
  local task=$1 number
  shift
  for number in "$@"; do
    rm -f "$work/mutant_${number}_$task.result"
    run_task "$number" "$task" &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
  done
  wait
}

# exit status and seconds of a finished task
result() {
  local file=$work/mutant_$1_$2.result
  [ -s "$file" ] && cat "$file" || echo "none 0"
}

if [ "${1:-}" = "--self-test" ]; then
  wrong=0
  echo "self-test case: a pattern that matches nothing (expect a failure)"
  if python3 "$here/mutate.py" "$root/$rtl/sod_engine.sv" "$work/rtl/stale.sv" --module sod_engine \
      --rename sod_engine_mutant --old "forward_tail <= 1'bx;" --new "forward_tail <= 1'b1;" 2>&1 | sed 's/^/    /'; then
    echo "self-test stale pattern: accepted, WRONG"; wrong=$((wrong + 1))
  else
    echo "self-test stale pattern: refused, as expected"
  fi
  run_tasks observable "${self_test_mutants[@]}"
  for number in "${self_test_mutants[@]}"; do
    echo "self-test case: observable change beside mutant $number (expect a failed proof)"
    read -r status seconds < <(result "$number" observable)
    log=$work/mutant_${number}_observable.log
    step=$(grep -o 'failed assertion .* step [0-9]*' "$log" | head -1 | grep -o '[0-9]*$')
    if [ "$status" = 2 ] && grep -q 'DONE (FAIL, rc=2)' "$log" && [ -n "$step" ]; then
      echo "self-test observable change $number: outputs differ at step $step, found in $seconds s, as expected"
    else
      tail -5 "$log" | sed 's/^/    /'
      echo "self-test observable change $number: no counterexample (exit $status), WRONG"; wrong=$((wrong + 1))
    fi
  done

  # Mutant 2's proof is one step of the compare-select, and mutant 107's
  # observable change shows only after 16 writes and an insert, deeper than a
  # bounded run reaches in reasonable time. Each proof itself must refuse its
  # observable change.
  run_tasks observable 2
  run_tasks proof_observable 107
  for case in "2 observable" "107 proof_observable"; do
    read -r number task <<< "$case"
    echo "self-test case: proof with the observable change beside mutant $number (expect no pass)"
    read -r status seconds < <(result "$number" "$task")
    log=$work/mutant_${number}_$task.log
    if [ "$status" != 0 ] && grep -q 'DONE (\(FAIL\|UNKNOWN\), rc=[24])' "$log" && grep -q 'failed assertion' "$log"; then
      echo "self-test observable change $number: proof refused in $seconds s ($(grep -o 'DONE ([A-Z]*' "$log" | tail -1 | cut -c7-)), as expected"
    else
      tail -5 "$log" | sed 's/^/    /'
      echo "self-test observable change $number: proof passed or did not run (exit $status), WRONG"; wrong=$((wrong + 1))
    fi
  done
  cases=$((3 + ${#self_test_mutants[@]}))
  echo "self-test: $((cases - wrong)) passed, $wrong failed"
  [ $wrong -eq 0 ]
  exit $?
fi

run_tasks proof "${survivors[@]}"

passed=0
failed=0
for number in "${survivors[@]}"; do
  read -r status seconds < <(result "$number" proof)
  log=$work/mutant_${number}_proof.log
  depth=$(grep -o '^proof: depth [0-9]*' "$here/mutant_$number.sby" | grep -o '[0-9]*$')
  if [ "$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' "$log" && grep -q 'successful proof by k-induction' "$log"; then
    echo "mutant $number: PASS, k-induction at depth $depth in $seconds s"
    passed=$((passed + 1))
  else
    case $status in
      124) why="time-out after $limit s" ;;
      none) why="no result" ;;
      *) why=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log" | tail -1) ;;
    esac
    grep -E 'failed assertion|returned' "$log" | sed 's/^/    /'
    echo "mutant $number: FAIL, ${why:-exit $status} (log $log)"
    failed=$((failed + 1))
  fi
done

echo "mutant_proofs: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "mutant_proofs: PASS"
else
  echo "mutant_proofs: FAIL"
fi
[ $failed -eq 0 ]
