#!/bin/bash
# Equivalence of a module's RTL with a synthesized copy of its mutant
set -uo pipefail

if [ $# -lt 6 ]; then
  echo "usage: tools/mutant_equiv.sh WORK_DIR TOP MUTANT_TOP CLOCKS SOURCES -- MUTANT_SOURCES" >&2
  exit 2
fi
work=$1 top=$2 mutant_top=$3 clocks=$4
shift 4
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do sources+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "mutant_equiv: no -- before the mutant's sources" >&2; exit 2; }
shift
mutant_sources=("$@")

# Working folder
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real WORK_DIR with the inputs one folder below.
mkdir -p "$work/in" || exit 5
work=$(realpath "$work")
libs=()
for vt in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)
    [ -s "$lib" ] || { echo "mutant_equiv: no $group $vt library" >&2; exit 5; }
    libs+=("$lib")
  done
done

# Reference of the original and netlist of the mutant
gatesyn ref --threads 4 --top "$top" $(printf -- '--lib %s ' "${libs[@]}") \
  --findings "$work/in/$top.ref.findings" -o "$work/in/$top.ref.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
  || { tail -5 "$work/reference.log"; exit 5; }
gatesyn "$(dirname "$0")/mutant_synth.tcl" "$mutant_top" "$work/in" 4 "${mutant_sources[@]}" > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; exit 5; }

# Job with registers one for one and scan held off
quoted() { local first=1 item; printf '['; for item in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$item"; first=0; done; printf ']'; }
read -r -a clock_list <<< "$clocks"
{
  echo "input_paths:"
  echo "  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']"
  echo "  - ['in/$mutant_top.v', 'in/$top.ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$mutant_top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clock_list[@]}")"
  [ ${#clock_list[@]} -gt 1 ] && echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 600"
  echo "report_json: 'equiv.json'"
  echo "trace_vcd: 'equiv.vcd'"
} > "$work/equiv.yaml"

cd "$work" || exit 5
eqcheck --config equiv.yaml > equiv.log 2>&1
status=$?
grep -o 'Verdict: .*' equiv.log || tail -5 equiv.log
exit $status
