Top utilization with the level-table update bus
===============================================

The top's own regions filled to 54.6% against 66% on the final layouts of
commit 6361fc6 (run array_route_3), and the die, 542.16 x 196.56 um, was
937 um2 over its outline goal. Three floorplans had kept the 96-bit
level-table broadcast, which with ``rst`` and ``scan_en`` ran the whole length
of the north strip and overflowed global routing below 11 rows (run record
runs/array_place_13.rst). The strip's 12 rows held about 290 um2 of cells in
1,760 um2, so the limit was the architecture rather than the floorplan.

Change
------

The broadcast is gone (commit d1e61fa). After each commit the top sends the
16 entries one a cycle over an 11-bit update bus, and each tile loads the
addressed entry of its own copy, one clock gate an entry. We chose this over
passing the table tile to tile on abutting pins, which would have left no
table wire in the strip but added 96 east pins, their drivers and 96 more
chain inputs needing a delay cell to every tile. The specification's
"Level-table update" section gives the cycles and the outcomes under resets.
The tile lost 85 north pins and gained 11 bus flops, 16 clock gates and a
decode: 164 more synthesized cells (20,590 to 20,754) and 14.2 um2 more area,
which at the old sizing rule would have asked for 698 rows. The tile keeps its
frozen 694 rows instead (commit 0c91d43), and its routed cells fill 67.9% of
its core against 67.8% before.

Along the strip there are now 13 wires of the top's own logic from end to end
(the bus, ``rst`` and ``scan_en``), so its least height came down from 12 rows
to 4, and its height now follows from the top's cells like the columns'. The
level table, its counter and the bus register sit in a region at the middle of
the strip. The floorplan gave::

  cells of west: 82.7 um2 with scan
  cells of east: 2139.8 um2 with scan
  cells of no region: 163.5 um2 with scan
  plan: tile pitch 32.400, channel 2.052, west 2.16, east 17.06, north 1.08 um
  die 542.160 x 194.400 um

Global routing of the top first found 6,334 gcell edges short of tracks,
which its rip-up passes brought to 0. The tightest gcell lies in the strip at
x 363 um, where the register port's wires pass the update region::

  [INFO GRT-9011] Tightest area (362.5, 190.4) (364.8, 192.7) um: 109% of what
  detailed routing can fill; 0.3% of the die is above 100%.

Detailed routing ended with 0 DRC at both levels. The top's worst setup path
runs inside the histogram's adder tree in the east column, where its capture
flop is clocked 67 ps before its launch flop.

Results
-------

Both layouts come from commit 0c91d43 with the same flow settings as before,
apart from the tile's frozen rows, the strip's least height and the region.

.. list-table::
   :header-rows: 1

   * - figure
     - array_route_3 (6361fc6)
     - array_route_4 (0c91d43)
   * - die (um)
     - 542.16 x 196.56, 106,567 um2
     - 542.16 x 194.40, 105,396 um2
   * - north strip
     - 12 rows, 3.24 um
     - 4 rows, 1.08 um
   * - top's own regions
     - 5,423 um2
     - 4,267 um2
   * - top's routed cells
     - 2,961 um2
     - 2,910 um2
   * - top utilization
     - 54.6%
     - 68.2%
   * - tile utilization
     - 67.8%
     - 67.9%
   * - tile placed / routed setup at SS
     - +81.4 / +37.2 ps
     - +94.2 / +33.5 ps
   * - tile routed hold at FF
     - +4.0 ps
     - +5.2 ps
   * - top placed / routed setup at SS
     - +91.8 / +120.0 ps
     - +85.3 / +69.3 ps
   * - top routed hold at FF
     - +0.6 ps
     - +5.5 ps
   * - DRC, overflow
     - 0, 0
     - 0, 0

The die now meets its outline goal of 105,630 um2, and the top's utilization
lies inside the floorplan check's band of 62% to 70%, above the 66% target.
The flat skew across the array on these layouts is in runs/checks_2.rst.
