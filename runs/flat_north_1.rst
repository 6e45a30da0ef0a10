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

The grade's die and hold ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's floorplan sizes its columns and strip from the netlist. Laid out
anew, the grade's east column came out 17.118 um wide against release 1.1's
17.064, the die one tile-pitch step wider (542.592 um) and the register
port's 82 north pins 48 nm further west, so the grade no longer dropped into
the released floorplan. The grade now names the released columns and strip
(``released_columns`` in ``flow/sod_array_1200/settings.tcl``), and its die
and all 698 pins equal release 1.1's on the routed DEFs.

Release 1.2 put a delay cell in front of each of tile 0's 16 ``scan_in``
pins on the grade's routed top, because flat timing read them up to 5.2 ps
short of hold. On the first new layout, with the wider die, these ends met
hold with +15.2 ps without the cells. With the released columns they meet it
with only +2.8 ps (``scan_in[5]``), so the ECO stays in the grade's build,
and with it they meet with +15.8 ps.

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
     - +44.7 / +9.6
     - +190.1 / +51.8

The grade's worst setup end is the lock-up latch of tile 15 into
``scan_out[13]``, a path of the scan outputs' functional-mode budget, and
its worst hold end lies between tile 15 and the east port.

Sign-off's setup slack of release 1.0's top moved from +107.3 to +127.6 ps,
more than the 19 ps (2% of the period) that the record allows. The rows of the three tops in
runs/signoff.csv were therefore renewed with ``--record`` on the checks
that carry recorded figures (slack, size, placement, routing, power,
constrained, exceptions) before the sign-off below.
