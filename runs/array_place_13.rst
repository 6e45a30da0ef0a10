Top strip height, register port pins and the east column
========================================================

The top's own rows filled to 47.4% in array_place_12, against 66%. We counted
the nets whose pins lie on both sides of a cut across the north strip in that
placement. The bin wires were not among them, because the register port's bin
read mux had already grown into the east column with the bins (about 1,300
cells, all but a few dozen at x > 520 um)::

  cut at x 136.8 um: 102 nets   96 level_table, rst, scan_en
  cut at x 326.8 um: 174 nets   96 level_table, 32 reg_rdata, 30 reg_wdata and reg_addr
  cut at x 489.6 um: 140 nets   96 level_table, 26 transfer_table

The extra nets east of the middle were the register port's own wires. Its
pins sat at the middle of the north edge and its logic, like the command
crossing and the level table, at the east end of the strip. A trial global
route of array_place_12 gave 938 gcell edges short of tracks. Of these, 86
were in the strip, all at x 510 to 530 um, and the rest at the pin edges of
tiles 0 and 15.

Fix
---

The register port's pins (``reg_*``, ``cfg_clk``, ``cfg_rst_n``) now lie at
the east end of the north edge (x 509 to 543 um), and ``clk``, ``rst_n`` and
``scan_en`` stay at the middle. The strip was then cut down row by row and
routed each time. Every run keeps the pins at the east end.

.. list-table::
   :header-rows: 1

   * - run
     - strip (um)
     - east column (um)
     - die (um)
     - worst slack (ps)
     - overflow (gcell edges)
     - utilization
   * - array_place_12
     - 3.24
     - 19.87
     - 545.2 x 179.3
     - +127.6
     - 938
     - 47.4%
   * - array_place_13
     - 2.16
     - 19.87
     - 545.2 x 177.1
     - +75.8
     - 16,917
     - 52.5%
   * - array_place_16
     - 2.43
     - 19.87
     - 545.2 x 177.1
     - +100.2
     - 15,185
     - 51.3%
   * - array_place_15
     - 2.70
     - 19.87
     - 545.2 x 177.1
     - +30.5
     - 9,505
     - 49.8%
   * - array_place_17
     - 2.97
     - 19.87
     - 545.2 x 179.3
     - +29.3
     - 610
     - 48.2%
   * - array_place_14
     - 3.24
     - 19.87
     - 545.2 x 179.3
     - +152.9
     - 616
     - 47.2%
   * - array_place_18
     - 3.24
     - 18.74
     - 543.9 x 179.3
     - +81.1
     - 361
     - 48.8%

Below 11 rows the level-table broadcast overflows along the strip
(array_place_15 has about 400 short edges in the strip between x 125 and
300 um), and in array_place_13 the routes spill over tiles 13 to 15, where the
tiles leave no tracks. Eleven rows route,
but the die height snaps to 2.16 um, so they give the same die as 12 rows with
less slack. The strip therefore stays at 3.24 um. The east column is now sized
for 70% of its cells, which it reaches after placement (69.2%), and its worst
path stays inside the histogram::

  u_histogram.sum_valid_q -> u_histogram.bin_low_q[175]   arrival 820.3   slack +81.1

In array_place_18 the 361 short edges lie at the pin edge of tile 0 (132), at
the pin edge of tile 15 (129) and at the strip's east end (27). The sign-off
early run on its placement ends SIGNOFF PARTIAL with 5 items passed and none
failed.

What is left
------------

The top still fills to 48.8%, and ``make check-floorplan`` fails on it. The
strip's 12 rows hold about 290 um2 of cells in 1,760 um2. To reach 62% the
strip would have to take about 760 um2 of the histogram, and the histogram in
the strip missed by 886 ps in array_place_7. The slack moves by up to 120 ps
between runs that differ only in the strip height, so single runs compare
placements roughly. Detailed routing was not run.
