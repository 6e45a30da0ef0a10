Add-compare-select loop at SS
=============================

We synthesized one forward recursion unit alone, and then one whole engine,
at SS (0.63 V, 100 C) with a 952 ps clock, 22 ps setup uncertainty and a 5%
late derate, before any placement. The input and output budgets of these
trial runs were 190 ps each. Figures are the synthesis timing estimate.

The first form compared candidates on branch-metric differences registered
one cycle early, as the plan suggested. The second compares the two
candidates directly and lets synthesis merge the subtract with the candidate
adds.

.. list-table::
   :header-rows: 1

   * - design
     - form
     - cells
     - flops
     - area (um2)
     - loop, target 952 ps
     - loop, target 600 ps
   * - forward unit, LVT
     - differences early
     - 1,801
     - 298
     - 235.4
     - 841 ps
     - 524 ps
   * - forward unit, LVT
     - direct compare
     - not run
     - not run
     - not run
     - not run
     - 517 ps
   * - engine, LVT
     - differences early
     - 9,434
     - 1,917
     - 1,318.5
     - met, 0 ps slack
     - not run
   * - engine, LVT
     - direct compare
     - 7,408
     - 1,245
     - 954
     - met, 7 ps slack
     - not run

Synthesis spends spare time on area, so slack ends near zero at any target.
Asked for 600 ps, the unit still met the clock in LVT alone, so the loop has
about 35% margin at 952 ps and needs no SLVT. With SLVT allowed, synthesis
used 18% SLVT cells in the engine without gaining anything.

The early differences bought no loop speed and cost 672 flops and 364 um2
per engine, so the RTL compares the candidates directly. The engine's worst
path at 952 ps is then the store read (16:1 select), the normalization and
the LLR sums, not the loop. Both forms passed the same engine-level random
comparison against the arithmetic of the specification (9,300 jobs at 16-cycle
spacing and longer, with saturated samples, ties and missing neighbours).

Not checked here: placement, wires and the clock tree.
