Top placement with the east port column
=======================================

The first placed top held 47.5% over its own regions, because the north
strip's least height of 6.48 um set its size. At 3.24 um the top holds 65.7%.

The worst paths run inside the histogram's first count stage in the east
port column, which the histogram's decode and count registers widen to
13.2 um over the full tile height::

  u_histogram.count_q[522] (D)   arrival 2856 ps   slack -1968.0
  after the north strip fix      slack -1366.8

The decode and count logic is spread along a 222 um column, so its wires
dominate. The count stage should move into the north strip, or the column
should hold only the output registers and the decode. Tile paths inside the
block are not in this figure, since the top reads the tile's placed view.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - utilization
   * - array_place_1
     - -1968.0
     - 47.5%
   * - array_place_2
     - -1366.8
     - 65.7%
