#!/bin/bash
# Flat load of the hand-off netlists in the timer: handoff/netlist_load.sh [--self-test]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/handoff/netlist_load.tcl

# TIMER is the command line of the timer that runs a Tcl script, as the Makefile gives it
read -r -a timer <<< "${TIMER:-}"
[ "${#timer[@]}" -gt 0 ] || { echo "netlist_load: FAIL, cannot run: TIMER is not set"; exit 1; }
command -v "${timer[0]}" > /dev/null || { echo "netlist_load: FAIL, cannot run: no ${timer[0]} on PATH"; exit 1; }

# The kit's Liberty files give thousands of warnings on output-pin timing groups
load() {
  "${timer[@]}" "$script" 2>&1 | grep -v 'STA-1212'
  return "${PIPESTATUS[0]}"
}

case "${1:-}" in
  "") cd "$root" && load; exit $? ;;
  --self-test) ;;
  *) echo "usage: handoff/netlist_load.sh [--self-test]"; exit 1 ;;
esac

folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT

tile_module() {
  local cell=$1
  cat << EOF
module sod_tile(clk, d, q);
  input clk, d;
  output q;
  wire n;
  INVx1_ASAP7_75t_L u_inv (.A(d), .Y(n));
  $cell u_flop (.CLK(clk), .D(n), .QN(q));
endmodule
EOF
}

array_module() {
  local count=$1 extra=${2:-}
  echo "module sod_array(clk, d, q);"
  echo "  input clk, d;"
  echo "  output q;"
  for ((k = 0; k <= count; k++)); do echo "  wire w$k;"; done
  echo "  BUFx2_ASAP7_75t_SL u_in (.A(d), .Y(w0));"
  for ((k = 0; k < count; k++)); do
    echo "  sod_tile \\u_tile[$k] (.clk(clk), .d(w$k), .q(w$((k + 1))));"
  done
  echo "  BUFx2_ASAP7_75t_R u_out (.A(w$count), .Y(q));"
  [ -n "$extra" ] && echo "  $extra"
  echo "endmodule"
}

tile_module DFFHQNx1_ASAP7_75t_L > "$folder/tile.v"
tile_module DFFHQNx9_ASAP7_75t_L > "$folder/unknown_cell_tile.v"
echo "module sod_tile_other(input a); endmodule" > "$folder/no_tile.v"
array_module 16 > "$folder/array.v"
array_module 15 > "$folder/fifteen.v"
array_module 16 "sod_spare u_spare (.a(d));" > "$folder/unknown_module.v"

wrong=0
count=0
run_case() {
  local label=$1 expected=$2 tile=$3 array=$4 output status verdict
  output=$(TILE_NETLIST=$tile ARRAY_NETLIST=$array load)
  status=$?
  echo "self-test case: $label (expect exit $expected)"
  sed 's/^/    /' <<< "$output"
  verdict="as expected"
  [ "$status" -eq "$expected" ] || { verdict=WRONG; wrong=$((wrong + 1)); }
  echo "self-test $label: exit $status, $verdict"
  count=$((count + 1))
}

run_case "16 tiles of known cells" 0 "$folder/tile.v" "$folder/array.v"
run_case "a cell the kit does not have" 1 "$folder/unknown_cell_tile.v" "$folder/array.v"
run_case "no sod_tile module" 1 "$folder/no_tile.v" "$folder/array.v"
run_case "an unknown module in the top" 1 "$folder/tile.v" "$folder/unknown_module.v"
run_case "15 tile instances" 1 "$folder/tile.v" "$folder/fifteen.v"
run_case "missing tile netlist" 1 "$folder/none.v" "$folder/array.v"
echo "self-test: $((count - wrong)) passed, $wrong failed"
[ "$wrong" -eq 0 ]
