Array sign-off with the scan check
==================================

The array's mutant draw had stayed at 25 of 30 (26 needed). One survivor
(19) held ``scan_in[16]`` at 1 on its way into the top's lock-up latch, which
no bench run could see. The bench run ``+test=ties`` now starts with the scan
check: with ``scan_en`` at 1 and both resets low, it drives every
``scan_in`` with a pattern, then with its complement, each for 5,200 cycles
(the longest chain holds 4,896 flops), and fails unless every ``scan_out``
differs between the two. On the RTL the lock-up latches join each input to
its output; on the netlists the stitched chains do. The clk chains get a
pattern that toggles every cycle, so the tiles' ``rst``, which the top's
chain carries in the netlists, never stays high for the four cycles that
start the tile's assertions. A first try as a 13th bench run failed the
design check, which allows 12.

The third full run (``-j 12 --record``, 33 minutes, layouts of commit
6361fc6, bench of commit ce5b32d) passed all 28 checks of the second and
caught 26 of 30 mutants (17 of 20 in control logic). It failed only on the
pending row of the mutant draw, under which nothing failed any more:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1068 s
   FAIL  mutants      3 of 4 items passed, 1882 s
         fail pending/*: nothing fails under the pending row sod_array:mutants: remove the row
   PASS  drc          3 of 3 items passed, 1948 s
   SIGNOFF FAIL sod_array (not signed off): 28 passed; failed: mutants

The row was removed. The layout figures are those of runs/array_signoff_2.rst
(setup +132.2 ps at SS, hold +3.6 ps at FF, skew 51.5 ps, IR drop 1.24%).

Survivors
---------

Four mutants of the general draw and three of the control draw still
survive. The limit allows them, but each is a weakness of the bench:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - why no run sees it
   * - 2
     - bit 0 of one ACS candidate at 0 in a warm-up unit's compare
     - it changes only a tie of equal candidates, whose value is the same
   * - 3
     - ``rst`` term of the histogram's last-word flag at 0
     - that flag is never set without a valid word
   * - 5
     - a capture slot's tail flag at 1
     - not examined
   * - 9
     - reset value of ``forward_tail`` inverted
     - the one spurious store write at reset is overwritten before it is read
   * - 97
     - histogram bin clear always on
     - not examined
   * - 102
     - ``!clk_reset_seen_q`` inverted in the command crossing's void flag
     - not examined
   * - 104
     - an LLR unit's valid at 1
     - not examined

The reasons for 2, 3 and 9 come from reading the RTL and were not proved.
A better bench run for each survivor is open work.

Fourth full run
---------------

With the row removed, the fourth full run (``-j 8``, 40 minutes, commit
9285254, the same layouts) ended in SIGNOFF PASS. The record check compared
its 18 figures with runs/signoff.csv and found them within 2%.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sod_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of the third run: setup +132.2 ps at SS, hold +3.6 ps
at FF, skew 51.5 ps, IR drop 1.24%, 91.6 mW, mutants 26 of 30 and 17 of 20.
