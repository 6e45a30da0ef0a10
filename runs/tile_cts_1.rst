Tile clock tree with the gated branches built first
===================================================

The tree of the placed tile was built in one pass with a skew bound of 50 ps,
LVT buffers and clock wires priced on M5. The builder reported a skew of 86 ps
and the timer saw the registers 126 ps apart::

  [INFO CTS-0901]  Latency 215.5 - 301.3 ps, skew 85.8 ps, largest slew at a register 153.2 ps
  [WARNING CTS-0927] clk reaches a clock gate or divider 190.9 ps before its last register.

Two groups were off. The forward-metric store, whose 32 word gates each drive
32 flops spread over the engine, came 40 ps after the mean (298 against
258 ps), and the LLR chain registers behind the reorder chain gate came about
50 ps before it. The builder balances the branches behind clock gates only
coarsely. Hold repair then needed 3,137 cells, most of them on the store and
on the chain pins, whose budgets count from the mean arrival.

Fix
---

The trees behind the 101 clock gates are built first (`-clk_nets` with every
gate's output net, skew bound 20 ps), and the main tree is built after them,
so that it sees each gate's own insertion delay. Leaf clusters are held to
15 um and 24 pins, which also brought the largest register slew under the
60 ps of the clocks check. Each chain keeps its registers on the branch of
its own chain gate. The clock nets get no non-default rule, since they took
tracks from the crowded vertical layers (see tile_route_1).

.. list-table::
   :header-rows: 1

   * - tree
     - skew (ps)
     - latency (ps)
     - largest register slew (ps)
     - hold cells
   * - one pass
     - 85.8
     - 215 to 301
     - 153
     - 3,137
   * - gated branches first
     - 40.4
     - 227 to 267
     - 83
     - 2,933
   * - gated branches first, fences released (final)
     - 30.8
     - 211 to 242
     - 27
     - 1,882

After routing the register clock arrivals at SS spread over 33.8 ps, late
derate included, against the limit of 60 ps. Sign-off's clocks check passed
all 10 items on the routed tile. The hold cells are mostly the delay cells of
the 576 chain inputs and 96 level-table inputs (about 75 ps at SS each) and
the scan hops, whose SI checks have no condition on SE in the kit's Liberty.
