#!/bin/bash
# Released testbench on the array with a patched tile, against the LLR fields the patch moves
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MOVED_LLRS_DIR:-$root/build/eco/moved_llrs}
patch_file=$root/eco/llr_rounding.patch
threads=4
sim_timeout=900

fail() {
  echo "moved_llrs: FAIL, cannot run: $*"
  exit 1
}

if [ $# -ne 1 ]; then
  echo "usage: eco/moved_llrs.sh NETLIST | --rtl"
  exit 1
fi
netlist=
if [ "$1" != "--rtl" ]; then
  netlist=$(realpath -e "$1" 2> /dev/null) || fail "missing netlist $1"
  [ -s "$netlist" ] || fail "empty netlist $netlist"
fi
# shellcheck source=../tools/simulator.sh
source "$root/tools/simulator.sh" || fail "cannot read tools/simulator.sh"
command -v "${VERILATE[0]}" > /dev/null || fail "no ${VERILATE[0]} on PATH"

# Patched copy
copy=$work/copy
rm -rf "$work" && mkdir -p "$copy" "$work/logs" || fail "cannot create $work"
git -C "$root" ls-files rtl model tb tests constraints designs | rsync -a --files-from=- "$root/" "$copy/" \
  || fail "cannot copy the tracked files"
patch -p1 -d "$copy" --quiet < "$patch_file" || fail "$patch_file does not apply"

# File list
# The bench and the cases are the released ones. A netlist takes the place of
# rtl/sod_tile.sv, and its kit cells, like the two that the array's wrappers
# instantiate, come from the Liberty functions instead of tb/cells.
options=()
if [ -z "$netlist" ]; then
  echo "tile from the patched RTL"
  sed -e "s|^rtl/|$copy/rtl/|" -e "s|^tb/|$root/tb/|" "$root/tb/files.f" > "$work/files.f"
else
  echo "tile from $netlist"
  python3 - "$root" "$netlist" "$work/cells.v" <<'EOF' || fail "no cell models for $netlist"
import sys
root, netlist, out = sys.argv[1:]
sys.path[:0] = [f"{root}/checks", f"{root}/checks/scan_shift"]
import design_db
import scan_shift

design = design_db.read_design(netlist)
if design.name != "sod_tile":
    sys.exit(f"{netlist}: module {design.name}, not sod_tile")
masters = set(design.masters.values()) | {"ICGx1_ASAP7_75t_L", "DLLx1_ASAP7_75t_L"}
groups = scan_shift.read_liberty_cells(masters)
cells = [scan_shift.Cell(name, groups[name]).model() for name in sorted(groups)]
with open(out, "w") as handle:
    handle.write("// Kit cell models from the Liberty functions\n\n" + "\n\n".join(cells) + "\n")
print(f"{len(design.masters)} cells of {len(groups)} masters")
EOF
  sed -e "s|^rtl/sod_tile.sv$|$netlist|" -e "s|^tb/cells/.*|$work/cells.v|" \
    -e "s|^rtl/|$copy/rtl/|" -e "s|^tb/|$root/tb/|" "$root/tb/files.f" > "$work/files.f"
  grep -qx "$netlist" "$work/files.f" || fail "no rtl/sod_tile.sv in tb/files.f"
  options=(--hierarchical "$root/checks/scan_shift/array.vlt")
fi

# Bench build
build() {
  rm -rf "$work/obj"
  "${VERILATE[@]}" --binary --timing -j "$1" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module sod_array_tb "${options[@]}" -f "$work/files.f" --Mdir "$work/obj" -o Vbench > "$2" 2>&1
}
# As in the scan shift check, a parallel hierarchical build can verilate the
# tile twice at once and spoil it. Such a build is made again on one thread.
start=$(date +%s)
if ! build "$threads" "$work/build.log"; then
  if [ "$(grep -c 'Vsod_tile__hierMkArgs\.f' "$work/build.log")" -ge 2 ]; then
    echo "two parallel verilations of the tile spoiled the build, building again on one thread"
    cp "$work/build.log" "$work/build_parallel.log"
    build 1 "$work/build.log"
  else
    false
  fi
fi || {
  grep -m5 '%Error' "$work/build.log"
  fail "the testbench does not build (log $work/build.log)"
}
echo "bench built in $(( $(date +%s) - start )) s"

# Case runs
# The ties run shifts the scan chains with scan_en at 1, which a netlist
# without scan cannot follow, so it runs on the RTL only.
runs=(workload gaps saturate ties levels segments)
[ -n "$netlist" ] && runs=(workload gaps saturate levels segments)
logs=()
for run in "${runs[@]}"; do
  log=$work/logs/$run.log
  start=$(date +%s)
  timeout $sim_timeout "$work/obj/Vbench" +test="$run" +llr_misses +cases="$root/tests/cases" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "run $run ended with exit $status (log $log)"
  printf '%-10s %5d s  %6d fields listed  %s\n' "$run" "$(( $(date +%s) - start ))" \
    "$(grep -c '^LLR MISS ' "$log")" "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  logs+=("$log")
done

# Comparison with the models
status=0
python3 "$root/eco/moved_llrs.py" --patched "$copy" --cases "$root/tests/cases" "${logs[@]}" || status=1
python3 "$root/eco/moved_llrs.py" --self-test --patched "$copy" --cases "$root/tests/cases" "${logs[@]}" || status=1
if [ $status -eq 0 ]; then
  echo "moved_llrs: PASS"
else
  echo "moved_llrs: FAIL"
fi
exit $status
