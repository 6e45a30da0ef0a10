Top placement with the histogram in the east column
===================================================

At handover the placed top missed by 1367 ps (array_place_2). Rerun on the top
netlist of that hour, the flow gave -1525 ps, on a path inside one population
count of the histogram::

  u_histogram.decode_q[1541]/QN                      69.1
  _38002_/SN (FAx1)   28.7 fF   slew 1037.9   694.1   934.0
  _38003_/SN (FAx1)   27.2 fF   slew  995.0  1035.3  1969.3
  u_histogram.count_q[508]/D                               2418.5   slack -1525.3

The tree sat at y = 30 um in the east column, except ``_38003_``, which stood at
(510.2, 174.2) in the north strip. Two passes of growth by connectivity had
left the deeper adders of each tree outside the fence, and the placer keeps
cells of no group out of every fence, so they went to the strip.

Runs
----

With 40 passes the trees joined the column (array_place_3), but the north
strip (3.24 by 545 um) now held the bins and the rest of the top, 1,246 um2 at
70% before repair. Cells spilled over the tiles (56 um2 after global
placement), repair added a third to the top's cell area, and legalization
moved cells by up to 522 um. Fencing the bins into the east end of the strip
(array_place_5, 336 um long) was worse, as the fence closed that part of the
strip to the repeaters of the north broadcasts.

The top RTL then changed. The decode stage now holds 5-bit magnitudes instead
of one-hot words (320 flops instead of 2,048), and the top came to 2,250 um2 of
cells at the floorplan instead of 2,736. On that netlist we placed the whole
histogram datapath (decode, counts, sums and bins) in the east column
(array_place_6) and, for comparison, the bins free in the north strip
(array_place_7).

.. list-table::
   :header-rows: 1

   * - run
     - top RTL
     - histogram bins
     - worst slack (ps)
     - cell area added after the scan swap (um2)
     - utilization
   * - array_place_2
     - handover
     - north strip, 2 growth passes
     - -1366.8
     -
     - 65.7%
   * - array_place_3
     - one-hot decode
     - north strip, 40 growth passes
     - -1276.0
     - 1,109
     - 70.9%
   * - array_place_4
     - one-hot decode
     - same, chain columns in um
     - -2210.4
     - 1,050
     - 69.9%
   * - array_place_5
     - one-hot decode
     - fenced, east end of the strip
     - -3703.6
     - 420
     - 63.5%
   * - array_place_6
     - 5-bit decode
     - east column
     - -25.9
     - 149
     - 46.4%
   * - array_place_7
     - 5-bit decode
     - north strip
     - -886.2
     - 755
     - 63.9%

In the strip the bins spread over about 300 um, which gave 1,640 long wires
and a legalization move of 183 um. In the column the sums and bins sit next to
the counts that feed them, and placement found 19 long wires. The histogram
therefore stays whole in the east column (19.9 um wide), and the north strip
keeps the level table, the register port, the command crossing and the
resets.

Utilization
-----------

The top's own rows are now filled to 47%, against a target of 66%. The strip
keeps its least height of 3.24 um for its wires: about 200 nets cross its
middle, against about 185 horizontal tracks on M2, M4 and M6. With so few
cells in it, no outline of the two columns and the strip reaches 66%. The die
is 545.2 x 179.3 um (3.04:1), against 542.2 x 179.3 um with the bins in the
strip, so the column costs 0.6% of die area.
