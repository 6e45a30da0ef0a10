#!/bin/bash
# Scan shift through every chain of the tile and array netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/checks/scan_shift
work=${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift}
tile_pnr=$root/build/sod_tile/pnr
array_pnr=$root/build/sod_array/pnr
tile_netlist=${TILE_NETLIST:-$tile_pnr/final.v}
tile_def=${TILE_DEF:-$tile_pnr/4_place.def}
tile_lef=${TILE_LEF:-$root/build/sod_tile/views/sod_tile.lef}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=3
sim_timeout=600

fail() {
  echo "scan_shift: FAIL, cannot run: $*"
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input: $file"
  done
}

# Netlist of a placed DEF, written by openroad
def_netlist() {
  local def=$1 out=$2
  shift 2
  need "$def" "$@"
  command -v openroad > /dev/null || fail "no openroad on PATH"
  mkdir -p "$(dirname "$out")" || fail "cannot create $(dirname "$out")"
  {
    echo "source $root/checks/def_netlist.tcl"
    echo "write_level_netlist $platform [list $*] $def $out.new"
  } > "$out.tcl"
  if ! openroad -threads $threads -no_init -no_splash -exit "$out.tcl" > "$out.log" 2>&1 || [ ! -s "$out.new" ]; then
    fail "writing $out from $def failed, see $out.log"
  fi
  mv -f "$out.new" "$out"
}

# One run
# Arguments after the label and folder go to scan_shift.py prepare.
run_level() {
  local label=$1 folder=$2
  shift 2
  local options=()
  case " $* " in
    *" --array "*) options=(+define+ARRAY --hierarchical "$checks/array.vlt") ;;
  esac
  echo "$label"
  rm -rf "$folder" && mkdir -p "$folder" || { echo "$label: FAIL, cannot create $folder"; return 1; }

  python3 "$checks/scan_shift.py" prepare --folder "$folder" "$@" > "$folder/trace.log" 2>&1
  local traced=$?
  cat "$folder/trace.log"
  if [ $traced -ne 0 ] && [ $traced -ne 3 ]; then
    echo "$label: FAIL, the chains could not be traced"
    return 1
  fi

  # shellcheck source=../../tools/simulator.sh
  source "$root/tools/simulator.sh" || { echo "$label: FAIL, cannot read tools/simulator.sh"; return 1; }
  command -v "${VERILATE[0]}" > /dev/null || { echo "$label: FAIL, no ${VERILATE[0]} on PATH"; return 1; }
  build() {
    rm -rf "$folder/obj"
    "${VERILATE[@]}" --binary --timing -j "$1" --top-module scan_shift_tb --timescale 1ps/1ps \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style "${options[@]}" \
      +incdir+"$folder" -f "$folder/files.f" "$checks/scan_shift_tb.sv" \
      --Mdir "$folder/obj" -o scan_shift_tb > "$2" 2>&1
  }
  # The hierarchical makefile names the tile's wrapper and makefile as two targets of one
  # rule, so a parallel build can verilate the tile twice at once, and the two runs then
  # spoil each other's files. A failed build that shows two such runs is made again on one
  # thread.
  if ! build "$threads" "$folder/build.log"; then
    if [ "$(grep -c 'Vsod_tile__hierMkArgs\.f' "$folder/build.log")" -ge 2 ]; then
      echo "$label: note, two parallel verilations of the tile spoiled the build, building again on one thread"
      cp "$folder/build.log" "$folder/build_parallel.log"
      build 1 "$folder/build.log"
    else
      false
    fi
  fi || {
    grep -m5 '%Error' "$folder/build.log"
    echo "$label: FAIL, the testbench does not build (log $folder/build.log)"
    return 1
  }

  timeout $sim_timeout "$folder/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 \
    > "$folder/sim.log" 2>&1
  local status=$?
  grep -E '^sod_(tile|array) shift' "$folder/sim.log"
  if [ $status -ne 0 ] || ! grep -qE '^sod_(tile|array) shift: (PASS|FAIL)$' "$folder/sim.log"; then
    tail -5 "$folder/sim.log"
    echo "$label: FAIL, the simulation ended with exit $status before its result (log $folder/sim.log)"
    return 1
  fi
  if [ $traced -ne 0 ] || ! grep -qE '^sod_(tile|array) shift: PASS$' "$folder/sim.log"; then
    echo "$label: FAIL"
    return 1
  fi
  echo "$label: PASS"
  return 0
}

# Failed chains of a folder, sorted
failed_chains() {
  grep -E '^sod_(tile|array) shift +[0-9]+: .*FAIL$' "$1/sim.log" 2>/dev/null \
    | sed -E 's/^sod_[a-z]+ shift +([0-9]+):.*/\1/' | sort -n | tr '\n' ' ' | sed 's/ $//'
}

self_test() {
  folder=$(mktemp -d) || fail "no temporary folder"
  trap 'rm -rf "$folder"' EXIT
  need "$tile_netlist"
  local wrong=0 cases=3

  echo "self-test: copy of $tile_netlist with chains 3, 5 and 11 broken"
  python3 "$checks/scan_shift.py" break --tile "$tile_netlist" --output "$folder/broken.v" \
    --swap 3 --cut 5 --hold 11 || fail "cannot break the tile netlist"

  echo "self-test case: broken copy against the chains of the good netlist (expect chains 3 5 11 to fail)"
  run_level "broken tile, good chain table" "$folder/against_good" --tile "$folder/broken.v" \
    --expect-tile "$tile_netlist" | sed 's/^/    /'
  local seen
  seen=$(failed_chains "$folder/against_good")
  if grep -q '^sod_tile shift: FAIL$' "$folder/against_good/sim.log" 2> /dev/null && [ "$seen" = "3 5 11" ]; then
    echo "self-test broken copy, good table: chains $seen failed in the simulation, as expected"
  else
    echo "self-test broken copy, good table: chains '${seen}' failed, WRONG"; wrong=$((wrong + 1))
  fi

  echo "self-test case: broken copy traced on its own (expect the trace to fail on chain 5 and on the flops" \
    "that the swap leaves in a loop, and the shift to fail on 5 and 11)"
  if run_level "broken tile" "$folder/alone" --tile "$folder/broken.v" | sed 's/^/    /'; then
    echo "self-test broken copy: passed, WRONG"; wrong=$((wrong + 1))
  else
    seen=$(failed_chains "$folder/alone")
    if [ "$seen" = "5 11" ] && grep -qE '^  sod_tile trace +5: .*FAIL' "$folder/alone/trace.log" \
        && grep -qE '^  sod_tile trace: .* on no chain, .*FAIL$' "$folder/alone/trace.log"; then
      echo "self-test broken copy: trace 5, the looped flops and shifts $seen failed, as expected"
    else
      echo "self-test broken copy: shifts '${seen}' failed, or the trace did not, WRONG"; wrong=$((wrong + 1))
    fi
  fi

  echo "self-test case: missing netlist (expect a failure)"
  if run_level "missing tile" "$folder/missing" --tile "$folder/none.v" | sed 's/^/    /'; then
    echo "self-test missing netlist: passed, WRONG"; wrong=$((wrong + 1))
  elif grep -q 'cannot run: missing input' "$folder/missing/trace.log"; then
    echo "self-test missing netlist: failed as it cannot run, as expected"
  else
    echo "self-test missing netlist: failed for another reason, WRONG"; wrong=$((wrong + 1))
  fi

  echo "self-test: $((cases - wrong)) passed, $wrong failed"
  [ $wrong -eq 0 ]
}

if [ "${1:-}" = "--self-test" ]; then
  self_test
  exit $?
fi

# Latest top netlist
# The routed netlist where there is one, else one written from the placed DEF.
mkdir -p "$work" || fail "cannot create $work"
need "$tile_netlist"
if [ -n "${ARRAY_NETLIST:-}" ]; then
  array_netlist=$ARRAY_NETLIST
elif [ -e "$array_pnr/final.v" ]; then
  array_netlist=$array_pnr/final.v
else
  array_netlist=$work/sod_array_placed.v
  def_netlist "$array_pnr/4_place.def" "$array_netlist" "$tile_lef"
fi
need "$array_netlist"
tile_placed=$work/sod_tile_placed.v
def_netlist "$tile_def" "$tile_placed"

status=0
run_level "tile, routed ($tile_netlist)" "$work/tile" --tile "$tile_netlist" || status=1
run_level "tile, placed ($tile_def)" "$work/tile_placed" --tile "$tile_placed" || status=1
run_level "array ($array_netlist, tiles $tile_netlist)" "$work/array" \
  --tile "$tile_netlist" --array "$array_netlist" || status=1
if [ $status -eq 0 ]; then
  echo "scan_shift: PASS"
else
  echo "scan_shift: FAIL"
fi
exit $status
