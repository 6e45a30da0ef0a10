Final layouts of both levels
============================

These runs took both levels from the layouts of commit 9b05407 to the ones
that the RTL freeze fixes (commit 6361fc6, ``make synth place route
finish-tile finish-array`` at eight threads, about two minutes for both).
Each change below was judged on the placed or routed summary before the next.

Tile outline
------------

The tile routed at 74.4% against the 68% plan, since cells grow about 15%
from the scan netlist to the routed layout and the outline allowed for 5%.
The outline now allows for 16%, which makes the tile 188.46 um tall
(was 171.18).

The taller tile placed at -424 ps. One full adder of level-table terms stood
in engine 0's fence while its load stood in engine 1's, and legalization left
a 21.6 fF wire on it (FAx1 output slew 774 ps). The two cells had joined
different fences in the same pass of the region growth. Cells whose
neighbour joins another fence in the same pass now stay in the band between
the fences, and placed slack came back to +70.8 ps.

Level-table broadcast
---------------------

The taller tile moved the top's placed worst path to the broadcast into
tile 0, at -56.2 ps against the -48 ps bar::

  u_level_table.level_broadcast_q[77] (x 476 um) -> 8 repeaters -> u_tile[0]/level_table[77] (x 6 um)
  slack -56.2 ps

The 96 broadcast registers sat by the table at the east end, since each
loads all 16 tiles and the placer only saw its input. A region at the middle
of the north strip now holds them with their clock gate, and the top placed
at +91.8 ps.

Hold cells
----------

The first ``make checks`` on the routed levels failed the hold-cell limit:

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - area
     - share (limit under 7%)
   * - tile, before
     - 3,717
     - 256.1 um2
     - 6.90%
   * - top, before
     - 3,618
     - 243.3 um2
     - 8.23%
   * - tile, final
     - 2,948
     - 211.3 um2
     - 5.76%
   * - top, final
     - 2,221
     - 162.9 um2
     - 5.67%

Hold repair also pads ends that meet hold narrowly. After the tree's repair
had padded every end to its 5 ps margin, the repair at global route found 10
ends under 0 ps and still added 1,447 cells to the top, and 401 to the tile,
to pad again the ends that the new wires had moved just under the margin.
With ``-hold_missed_only`` after the tree, only ends under the margin are
repaired, and the tile keeps its 4 ps margin on extracted wires.

The top's extracted repair then tried one cell at
``u_histogram.bin_high_q[68]/SI`` (+0.6 ps, scan data from a neighbouring
flop in the full east column) and took it back in each of four rounds, as it
did not route. The top's hold therefore ends at +0.6 ps at FF, short of its
2 ps margin but not negative.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - placed worst setup at SS
     - +81.4 ps
     - +91.8 ps
   * - routed setup at SS / hold at FF
     - +37.2 / +4.0 ps
     - +120.0 / +0.6 ps
   * - router DRC, wiring faults, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - utilization of own rows, routed
     - 67.8% (3,720 of 5,484 um2)
     - 54.6% (2,961 of 5,423 um2)
   * - outline
     - 30.348 x 188.460 um
     - 542.16 x 196.56 um

The same runs wrote each level's SPEF, for flat timing and the hand-off.
