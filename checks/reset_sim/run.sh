#!/bin/bash
# Reset from all-X registers on the synthesized netlists of the tile and the array
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/checks/reset_sim
work=${RESET_SIM_DIR:-$root/build/checks/reset_sim}
tile_netlist=${TILE_NETLIST:-$root/build/sod_tile/synth/sod_tile.v}
array_netlist=${ARRAY_NETLIST:-$root/build/sod_array/synth/sod_array.v}
seed=${SEED:-1}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset_sim: FAIL, cannot run: $*"
  exit 1
}

# Kit cell models for the LVT and SLVT names
# The build copy renames the RVT models, the only ones the kit ships, because
# the flavours share their logic.
cell_models() {
  local out=$1
  local sources=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  local file
  for file in "${sources[@]}"; do
    [ -s "$file" ] || fail "kit cell model missing: $file"
  done
  mkdir -p "$(dirname "$out")" || fail "cannot create $(dirname "$out")"
  for tag in L SL; do
    cat "${sources[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g"
  done > "$out.new" && mv -f "$out.new" "$out" || fail "cannot write $out"
}

# One level
run_level() {
  local label=$1 top=$2 folder=$3
  shift 3
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input: $file"
  done
  printf '%s\n' "$folder/cells.v" "$@" > "$folder/$label.f"
  "$root/tools/reset_sim.sh" "$folder/$label.f" "$top" "$seed" > "$folder/$label.log" 2>&1
  local status=$?
  grep -E '^(X:|out_llr not 0|[a-z]+ reset:)' "$folder/$label.log"
  if [ $status -ne 0 ] || ! grep -q "^$label reset: PASS" "$folder/$label.log"; then
    if ! grep -q "^$label reset: \(PASS\|FAIL\)" "$folder/$label.log"; then
      tail -5 "$folder/$label.log"
    fi
    echo "$label reset: FAIL (exit $status, log $folder/$label.log)"
    return 1
  fi
  return 0
}

# Tile of two flops for the self-test
# smp_out_valid has a reset and llr_out_valid has none.
bad_tile() {
  cat > "$1" <<'VERILOG'
module sod_tile(clk, rst, tile_id, level_write, level_index, level_value, smp_in_valid, smp_in_tag,
    smp_in_data, smp_out_valid, smp_out_tag, smp_out_data, llr_in_valid, llr_in_data, llr_out_valid,
    llr_out_data, scan_en, scan_in, scan_out);
  input clk;
  input rst;
  input [3:0] tile_id;
  input level_write;
  input [3:0] level_index;
  input [5:0] level_value;
  input smp_in_valid;
  input [3:0] smp_in_tag;
  input [191:0] smp_in_data;
  output smp_out_valid;
  output [3:0] smp_out_tag;
  output [191:0] smp_out_data;
  input llr_in_valid;
  input [383:0] llr_in_data;
  output llr_out_valid;
  output [383:0] llr_out_data;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire valid_n, valid_d, valid_qn, llr_qn;
  INVx1_ASAP7_75t_L u_valid_inv (.A(smp_in_valid), .Y(valid_n));
  NOR2xp33_ASAP7_75t_L u_valid_reset (.A(rst), .B(valid_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L u_valid_q (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_L u_valid_out (.A(valid_qn), .Y(smp_out_valid));
  DFFHQNx1_ASAP7_75t_L u_llr_q (.CLK(clk), .D(llr_qn), .QN(llr_qn));
  INVx1_ASAP7_75t_L u_llr_out (.A(llr_qn), .Y(llr_out_valid));
endmodule
VERILOG
}

self_test() {
  folder=$(mktemp -d) || fail "no temporary folder"
  trap 'rm -rf "$folder"' EXIT
  cell_models "$folder/cells.v"
  bad_tile "$folder/bad_tile.v"
  local wrong=0
  echo "self-test case: tile whose llr_out_valid flop has no reset (expect a failure)"
  if run_level tile tile_reset_tb "$folder" "$folder/bad_tile.v" "$checks/tile_reset_tb.sv" | sed 's/^/    /'; then
    echo "self-test tile without reset: passed, WRONG"; wrong=$((wrong + 1))
  elif grep -q '^tile reset: llr_out_valid X in [1-9]' "$folder/tile.log"; then
    echo "self-test tile without reset: failed on the X of llr_out_valid, as expected"
  else
    echo "self-test tile without reset: failed for another reason, WRONG"; wrong=$((wrong + 1))
  fi
  echo "self-test case: missing netlist (expect a failure)"
  if (run_level tile tile_reset_tb "$folder" "$folder/none.v" "$checks/tile_reset_tb.sv") | sed 's/^/    /'; then
    echo "self-test missing netlist: passed, WRONG"; wrong=$((wrong + 1))
  else
    echo "self-test missing netlist: failed, as expected"
  fi
  echo "self-test: $((2 - wrong)) passed, $wrong failed"
  [ $wrong -eq 0 ]
}

if [ "${1:-}" = "--self-test" ]; then
  self_test
  exit $?
fi

mkdir -p "$work" || fail "cannot create $work"
cell_models "$work/cells.v"
status=0
run_level tile tile_reset_tb "$work" "$tile_netlist" "$checks/tile_reset_tb.sv" || status=1
run_level array array_reset_tb "$work" "$tile_netlist" "$array_netlist" "$checks/array_reset_tb.sv" || status=1
if [ $status -eq 0 ]; then
  echo "reset_sim: PASS"
else
  echo "reset_sim: FAIL"
fi
exit $status
