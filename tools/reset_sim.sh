#!/bin/sh
# Reset testbench on a gate-level netlist
set -eu
if [ $# -ne 3 ]; then
  echo "usage: tools/reset_sim.sh FILES.f TOP SEED" >&2
  exit 2
fi
# Specify blocks are off, because the kit's cell models carry timing checks but
# no delays.
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --threads 2
