#!/bin/bash
# Flat timing checks, one corner a session: checks/timing.sh CHECK SS|TT|FF|--self-test [func|shift]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: checks/timing.sh flat_timing|clock_skew|view_timing SS|TT|FF|--self-test [func|shift]"
case "${1:-}" in
  flat_timing|clock_skew|view_timing) ;;
  *) echo "$usage"; exit 1 ;;
esac
case "${2:-}" in
  --self-test) export SELF_TEST=1 ;;
  SS|TT|FF) export CORNER=$2 ;;
  *) echo "$usage"; exit 1 ;;
esac
case "${3:-func}" in
  func|shift) export MODE=${3:-func} ;;
  *) echo "$usage"; exit 1 ;;
esac
# TIMER is the command line of the timer that runs a Tcl script, as the Makefile gives it
read -r -a timer <<< "${TIMER:-}"
[ "${#timer[@]}" -gt 0 ] || { echo "$1: FAIL, cannot run: TIMER is not set"; exit 1; }
command -v "${timer[0]}" > /dev/null || { echo "$1: FAIL, cannot run: no ${timer[0]} on PATH"; exit 1; }
export TIMER
# The kit's Liberty files give thousands of warnings on output-pin timing groups
cd "$root" && "${timer[@]}" "checks/$1.tcl" 2>&1 | grep -v 'STA-1212'
exit "${PIPESTATUS[0]}"
