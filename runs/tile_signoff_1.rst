Tile sign-off, full run
=======================

The sign-off command ran every check on ``sod_tile`` at commit 9b05407, on
the layout rebuilt from that RTL (``make synth place route finish-tile``),
with ``-j 10 --record``. It took 16 minutes and ended in SIGNOFF PASS, with 26
checks passed and frozen, macros, antenna, rebuilt, levels, goals, faults and
record not applicable. The record check's figures went to runs/signoff.csv.

The run before it, on a layout synthesized from older RTL, had failed rtl (196
branch-metric registers of warm-up units differed, since the RTL had since
stopped running warm-ups whose neighbour word is missing), structure (the 16
lock-up latches had no allow entry) and record (no record yet). Rebuilding
the layout and adding the allow entry cleared all three.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 48 s
   PASS  rtl          6 of 6 items passed, 670 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  mutants      3 of 3 items passed, 819 s
   PASS  ir           2 of 2 items passed, 995 s
   SIGNOFF PASS sod_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup_slack_func_SS_ns
     - 0.050996
   * - hold_slack_func_FF_ns
     - 0.004192
   * - setup_slack_shift_SS_ns
     - 0.894946
   * - clock_skew_ns
     - 0.02657000000000001
   * - utilisation_pct
     - 74.34077197914837
   * - power_mw
     - 5.408488815568248
   * - ir_drop_pct
     - 0.14571428571427283
   * - drc_violations
     - 0
   * - router_violations
     - 0
   * - lines_percent
     - 100.0
   * - branches_percent
     - 100.0
   * - mutants_percent
     - 86.66666666666667
   * - control_mutants_percent
     - 95.0
   * - synth_cells
     - 20590
   * - placed_cells
     - 24994
