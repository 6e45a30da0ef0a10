Tile placement with stitched scan chains and setup repair
==========================================================

At handover the placed tile missed by 73 ps (tile_place_3). All 16 of the
worst paths ran from ``scan_in`` through a transparent lock-up latch to
``scan_out``::

  clock clk (fall edge)                                   476.0
  time given to startpoint                      251.9     727.9
  g_lockup[3].u_lockup.u_latch/Q (DLLx2_ASAP7_75t_SL)      763.1
  output external delay                        -240.0     690.0
  slack (VIOLATED)                                         -73.3

The chains were not stitched, so every latch still took its D straight from
``scan_in``. Such a path has the input and the output budget in series
(712 + 240 = 952 ps against the 930 ps that the uncertainty leaves), so it
can never meet, and it does not exist in a stitched layout. The output budget
itself was not the problem. The next paths were the forward branch-metric
registers of engine 0 (-50 ps), which only had ``repair_design``.

Fix
---

The placement step now stitches the chains. A first placement without timing
gives the flop locations. Each chain starts at the flop nearest its
``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, since those
two hops have the tightest budgets, and in between the 16 chains take bands of
equal flop count from the top down, each in boustrophedon order over columns
of 1.08 um from the west. The freed tie cells are removed, and the
timing-driven placement then runs with the chains in place. ``repair_timing``
follows ``repair_design``.

With the chains stitched the latch launches at the falling edge, and both
ends of the hop have room (tile_place_4, at the old output budget)::

  g_lockup[4].u_lockup.u_latch/Q   533.4    scan_out[4]   slack 156.3
  scan_in[0] -> u_control.g_half[0].g_chain.g_slot[1].bw[3]/SI   716.1   slack 186.5

The scan output budget then went from 240 to 250 ps, so that the two scan
budgets add up to the 962 ps of a chain hop, as the sample and LLR budgets
do (Gladex-SOD specification, "Tile budgets").

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup slack (ps)
     - TNS (ps)
   * - tile_place_3
     - handover, chains unstitched, no setup repair
     - -73.3
     - -1736
   * - tile_place_4
     - chains stitched after the timing-driven placement, setup repair
     - +60.1
     - 0
   * - tile_place_5
     - column width in um (tile_place_4 read it in database units, so the
       chains ran in x order and HPWL grew from 165,000 to 173,000 um)
     - +63.8
     - 0
   * - tile_place_6
     - chains from a plain first placement, chain ends at the pins
     - +72.0
     - 0
   * - tile_place_7
     - ``scan_out`` output budget 250 ps
     - +73.4
     - 0

The worst paths of tile_place_7 are the LLR sums, from the store's read
direction through the alpha select and three adders::

  g_engine[1].u_engine.u_store.read_reversed -> g_engine[1].u_engine.u_llr.sum[9][8]   +73.4
  g_engine[0].u_engine.u_forward.u_branch_metric.branch[21]                            +77.5

The tile holds 23,758 cells and 3,370 um2 at 67.7%.

Not checked
-----------

Hold is -18 ps on the chain inputs with ideal clocks and waits for the clock
tree. A trial global route of the placed tile (not part of the flow) found
165 gcell edges short of tracks, all vertical on M3 and M5, and a third of the
die above what detailed routing can fill, worst at (17.1, 107.2) um on the
lower edge of engine 0. Routing must judge that.
