Flat timing into every tile, and the status exception of the clk reset
======================================================================

Two changes to the checks and constraints of the top, judged on the layouts
once.

Flat timing into every tile
---------------------------

``checks/flat_timing.tcl`` grouped the flat paths as ``top -> u_tile[0]``,
the 15 hops and ``u_tile[15] -> top``. The north strip's registers drive
every tile, so the paths from ``tile_reset_q`` to the tiles' ``rst`` pins and
from the update bus to ``level_write``, ``level_index`` and ``level_value``
of tiles 1 to 15 were timed only by the top's sign-off through the tile's
views. The check now has a group ``top -> u_tile[k]`` for each of the 16
tiles, setup at SS and hold at FF in both modes, and a summary row
``top -> 16 tiles``. Each of tiles 1 to 15 has 12 such ends, and tile 0 has
225 with its chain inputs.

Its self-test gained a north register in the small tile, fed by a strip
register of the small top, and two cases that must fail. A false path into
tile 9's north register leaves ``top -> u_tile[9]`` with no timed path, and
north registers clocked through ten more buffers miss hold in
``top -> u_tile[15]`` at FF::

    self-test false path into the north register of u_tile[9]: exit 1, as expected
    self-test north registers clocked ten buffers late, hold at FF: exit 1, as expected
    self-test: 10 passed, 0 failed

On the layouts of commit 1b20de6 every new group met. The whole-array
figures did not move, since the worst paths lie elsewhere.

.. list-table::
   :header-rows: 1

   * - layouts of 1b20de6
     - whole array, setup SS / hold FF (ps)
     - top into tiles 1 to 15, setup SS / hold FF (ps)
   * - release 1.0
     - +55.7 / +12.7
     - +206.4 / +67.9
   * - release 1.1 (ECO tile)
     - +66.8 / +12.3
     - +206.2 / +68.0
   * - 1.2 GHz grade
     - +37.8 / +5.7
     - +171.9 / +38.1

The status exception
--------------------

The three SDCs of the top (``sod_array.func.sdc``, ``sod_array.shift.sdc``,
``sod_array_1200.func.sdc``) put ``u_reset_sync.top_reset_q`` into the
clk-to-cfg_clk status exception, as if the clk reset entered a cfg_clk
synchronizer. ``u_clk_reset_status_sync`` samples the ``rst_n`` port
instead, and ``top_reset_q`` drives no cfg_clk flop. The register and the
synchronizer's D pin left the lists, and the ``rst_n`` block now says that
its bound of one clk period covers both synchronizers behind the port. The
timer finds no path from ``top_reset_q`` to either synchronizer, and the
path from ``rst_n`` to ``u_clk_reset_status_sync`` meets that bound with
+832.1 ps at SS on release 1.0's layout.

The change times the same paths with the same bounds. Sign-off's timing
(``--only slack``) of the three tops on the layouts of 1b20de6, once with
the old and once with the new SDCs, gave equal items and figures, and equal
setup and hold reports; the timer's tables differ only in the two exception
lines:

.. list-table::
   :header-rows: 1

   * - level on the layout of 1b20de6
     - old SDC, setup / hold (ps)
     - new SDC, setup / hold (ps)
   * - ``sod_array``
     - +107.3 / +4.9
     - +107.3 / +4.9
   * - ``sod_array_eco``
     - +107.3 / +4.9
     - +107.3 / +4.9
   * - ``sod_array_1200``
     - +60.4 / +6.0
     - +60.4 / +6.0

Synthesis, however, keeps apart a register that a constraint names, and
once ``top_reset_q`` was no longer named it mapped the top's logic
differently: 16,892 cells against 16,896 for release 1.0's top, and 17,050
against 16,993 for the grade's. A comment alone left the netlist equal byte for byte. So
the three tops were laid out anew from the same scripts and settings. The
tiles' layouts are unchanged, byte for byte.

The grade's floorplan and hold ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's floorplan sizes its columns and strip from the netlist. Laid out
anew, the grade's east column came out 17.118 um wide against release 1.1's
17.064, the die one tile-pitch step wider (542.592 um) and the register
port's 82 north pins 48 nm further west, so the grade no longer dropped into
the released floorplan. The grade now names the released columns and strip
(``released_columns`` in ``flow/sod_array_1200/settings.tcl``), and its die
and all 698 pins equal release 1.1's on the routed DEFs.

CI then failed the grade's placed-timing bar: -170.1 ps after placement
against -41.7 ps. The grade's synthesis shares gates between the level
table's update counter and the east port, and the region growth, which
counted only the west and east registers as owners, pulled them into the
east column, 280 um from the counter in the middle of the strip. With
``update_claims_neighbours`` the level table's registers own their
neighbours too, so such gates join neither column, and the grade places at
+62.4 ps. Release 1.0's top does not set it and keeps its layout byte for
byte.

Release 1.2 put a delay cell in front of each of tile 0's 16 ``scan_in``
pins on the grade's routed top, because flat timing read them up to 5.2 ps
short of hold. On the first new layout, with the wider die, these ends met
hold with +15.2 ps without the cells, and the ECO left the build for one
commit. On the final layout they meet it with only +5.4 ps without the cells
(``scan_in[14]``), so the ECO stays, and with it they meet with +16.7 ps.

The new layouts
---------------

.. list-table::
   :header-rows: 1

   * - new layouts
     - whole array, setup SS / hold FF (ps)
     - top into tiles 1 to 15, setup SS / hold FF (ps)
   * - release 1.0
     - +62.6 / +11.1
     - +191.7 / +60.7
   * - release 1.1 (ECO tile)
     - +74.5 / +11.3
     - +191.5 / +60.7
   * - 1.2 GHz grade
     - +21.6 / +14.3
     - +168.1 / +53.9

The grade's worst setup end is the lock-up latch of tile 15 into
``scan_out[0]``, a path of the scan outputs' functional-mode budget, and
its worst hold end lies between tile 15 and the east port.

The clocks moved with the new tops. In release 1.0's top the registers'
arrivals spread over 116.1 ps at SS (limit 120 ps, 102.5 ps before), with
the latest at the command crossing's request synchronizer, and the mean
arrival rose from 396.5 to 403.2 ps. In the grade they spread over 77.2 ps
(99.8 ps before), and the tiles' ``clk`` pins lie within 3.2 ps of their
neighbours, where the released grade had 29.7 ps between tiles 7 and 8.
The static drop of the tops rose, release 1.0's from 1.54% to 1.83% and
the grade's from 0.99% to 1.75% (limit 2%), both at a clock buffer in the
north strip.

Sign-off's setup slack of release 1.0's top moved from +107.3 to
+127.6 ps, more than the 19 ps (2% of the period) that the record allows.
The rows of the three tops in runs/signoff.csv were therefore renewed with
``--record`` on the checks that carry recorded figures (slack, size,
placement, routing, power, constrained, exceptions) before the sign-off
below.

Sign-off
--------

We cloned commit 6864ed3 into an empty folder with an empty build folder
and HOME and ran ``make signoff SIGNOFF_CORES=14``. It ended with exit 0
after 108 minutes, beside CI for the first 27. Every level was built
from the RTL, ``make checks``, ``make checks-1200`` and ``make checks-eco``
ran with their self-tests, and each level was signed off against its rows
of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - setup at SS / hold at FF
     - power at TT
     - IR drop
     - record
   * - ``sod_tile_1200``
     - PASS
     - 28
     - +45.4 / +3.8 ps
     - 5.76 mW
     - 0.15%
     - pass
   * - ``sod_array_1200``
     - PASS
     - 30
     - +48.3 / +6.5 ps
     - 96.85 mW
     - 1.75%
     - pass
   * - ``sod_tile``
     - PASS
     - 28
     - +56.7 / +5.7 ps
     - 5.30 mW
     - 0.32%
     - pass
   * - ``sod_array``
     - PASS
     - 31
     - +127.6 / +6.1 ps
     - 89.13 mW
     - 1.83%
     - pass
   * - ``sod_tile_eco``
     - PASS
     - 29
     - +56.3 / +5.6 ps
     - 5.31 mW
     - 0.32%
     - pass
   * - ``sod_array_eco``
     - OPEN (frozen, the listed 'tool:' row)
     - 30
     - +127.6 / +6.1 ps
     - 89.34 mW
     - 1.83%
     - pass

The frozen item of the ECO top was tried again with signoff 1.6d, with the
released top's routed DEF as start and once with its routed database. The
first is refused because the top's layout is still the start byte for
byte, the second because the checker reads database schema 0.129 and the
flow writes 0.139, so the row in signoff/pending stays.

In the same clone ``make handoff``, ``make handoff-1.0`` and
``make handoff-1200`` each wrote a manifest ending in ``verdict PASS``, the
ECO top accepted as OPEN on its 'tool:' row with the stand-in's PASS. The
grade's tile LEF equals release 1.1's (1,214 of 1,214 signal pins), and a
one-off compare of the routed DEFs found the grade's die and 698 pins equal
to release 1.1's top. The routed DEFs of the clone equal those of the
working build, and the tiles' equal those of commit 1b20de6.

CI: ``bash .ci/run`` in a clean clone of 6864ed3 with an empty HOME ended
with exit 0 in 1,598 s, beside the sign-off run. At d114a28 it had failed
on the grade's placed-timing bar (see above).

Not run: the release bars (``--release``) on the new tops.
