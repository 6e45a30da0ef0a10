# Sourced by the scripts that build a testbench with Verilator's options: sets VERILATE to the
# simulator's command for such a build, whose binary takes Verilator's run-time plusargs.
# shellcheck shell=bash
VERILATE=(poppy verilate)
