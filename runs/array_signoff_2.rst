Array sign-off on the final layouts
===================================

The second full sign-off run of ``sod_array`` took the final layouts of
commit 6361fc6 (runs/final_layout_1.rst), with ``-j 10 --record``, after the
fixes of runs/array_signoff_1.rst and the tile's own pass on the same GDS
(runs/tile_signoff_2.rst). It took 33 minutes and ended in SIGNOFF OPEN:
28 checks passed and the mutant draw stayed open, as signoff/pending lists.
The record check wrote its figures to runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 87 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 916 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   OPEN  mutants      2 of 3 items passed, 1670 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 1963 s
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN sod_array (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - first run (9b05407)
     - final layouts
   * - setup slack, func, SS
     - +99.5 ps
     - +132.2 ps
   * - hold slack, func, FF
     - +5.9 ps
     - +3.6 ps
   * - setup slack, shift, SS
     - +1,370 ps
     - +1,371 ps
   * - clock skew / port skew
     - 46.5 / 26.3 ps
     - 51.5 / 27.4 ps
   * - static IR drop
     - 0.43%
     - 1.24%
   * - power (16 tiles at 5.46 mW each)
     - 90.8 mW
     - 91.6 mW
   * - crossings listed and checked
     - none (1,190 unlisted)
     - 1,193
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20

The rtl check proved all but 233 of 21,720 compare points and ran the rest
(histogram counters) over 20,000 random cycles. The static drop rose from
0.43% to 1.24%, within the top's 2%; its cause was not traced. The sign-off
hold of +3.6 ps stands above the flow's own +0.6 ps.
