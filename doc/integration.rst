Integration notes
=================

``sod_array`` is a hardened block of 542.16 x 194.40 um that decodes one
quarter of a 106.25 GBd PAM4 lane. It sits between the lane equalizer on its
west edge and the inner FEC decoder on its east edge, takes 32 samples and
gives 64 LLRs per ``clk`` cycle, and is configured over a register port at
its north edge. The ports and registers are in doc/interface.rst. The figures below
come from the sign-off and the flat checks of release 1.0's tile and of the
top as laid out anew with the present constraints (runs/flat_north_1.rst).
Release 1.1 changes only the rounding of the LLRs (see LLRs for the FEC
decoder); its flat figures on the ECO'd array differ from release 1.0's by
less than 12 ps.

Lane division
-------------

Four instances share one lane, and each decodes contiguous segments of lane
words. The decoder of a word reads the last 12 samples of the word before it
and the first 12 of the word after it, so the equalizer must send every
segment with one extra lane word at each end. The FEC side discards the LLRs
of those guard words.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - words in a segment
     - consecutive lane words, one per ``clk`` cycle with ``in_valid`` at 1
   * - guard words
     - the lane word before and the lane word after the segment's useful
       words, sent as its first and last word
   * - gap between segments
     - any, including none
   * - rate with segments of 10 words (8 useful)
     - 33.2 GBd of the instance's 33.6 GBd
   * - shortest segment with a useful word
     - 3 words

Inside a segment the words must follow each other with at most 8 idle cycles
between, or the next word's head is not used and the word before the gap
decodes without it. We recommend sending a segment without gaps.

LLRs for the FEC decoder
------------------------

Each LLR is half the difference of two path-metric minimums, saturated to -32
to 31, and a positive LLR means that the bit is more likely 0. Release 1.0
rounds the half toward minus infinity and release 1.1 toward zero. The
specification gives the arithmetic and a worked example.

With release 1.1 the decoder sees three differences for the same input words:

* Magnitudes are symmetric. A difference and its negative give LLRs of equal
  magnitude and opposite sign, except at -32, which still has no positive
  twin.
* Where the difference is negative and odd, the LLR is one LSB weaker than in
  release 1.0 (a difference of -3 gives -1 instead of -2, and -1 gives 0
  instead of -1). Release 1.0 leaned half an LSB toward bit value 1 on those
  LLRs, so a decoder whose scaling or offset was tuned on release 1.0 should
  be checked again.
* The histogram counts the LLRs that leave the block, so every moved LLR is
  counted one bin lower. Bin 31 keeps the LLRs that move from -32 to -31.

On the workload, 3,524 of its 38,400 LLRs (9.2%) move. The LLRs at -32 drop
from 12,234 to 11,858 and those at 0 rise from 94 to 106, while the 13,352 at
31 stay. The mean LLR moves from -0.393 to -0.302. The ``ID`` register reads
the same in both releases, so the decoder's settings must follow the release
of the netlist that the chip is built with.

Clocks
------

``clk`` and ``cfg_clk`` are asynchronous to each other and enter on the north
edge. The port budgets count from the mean clock arrival at the array's
registers, so the chip's tree must reach the registers of the equalizer and
the FEC decoder at that time. The array's insertion delay from its ``clk`` pin
is therefore part of the interface.

.. list-table::
   :header-rows: 1

   * - item
     - ``clk``
     - ``cfg_clk``
   * - period in functional mode
     - 0.952 ns (1.05 GHz)
     - 4.0 ns
   * - period in scan shift
     - 5.0 ns
     - 5.0 ns
   * - uncertainty (setup / hold)
     - 22 / 8 ps
     - 22 / 8 ps
   * - mean register arrival after the pin, SS
     - 403.2 ps
     - 264.2 ps
   * - mean register arrival after the pin, FF
     - 261.9 ps
     - 168.1 ps
   * - register arrivals, SS (skew)
     - 371.0 to 487.1 ps (116.1 ps)
     - not measured
   * - arrivals at the tiles' ``clk`` pins, SS
     - 197.3 to 212.8 ps, at most 12.9 ps between neighbours
     -

The uncertainty covers the clock source's jitter and the skew between the
array and its neighbours that the chip's tree leaves. Any skew beyond it
comes out of the port budgets below. The clock must reach the ``clk`` pin with
a slew no worse than a BUFx2 driving it, which is what sign-off assumed on
every input. The arrivals come from flat timing of the whole array with every
tile's parasitics (``make checks``, runs/flat_north_1.rst).

Note that sign-off of the array times the tiles by their Liberty views, which
show the tile clock pins and not the tile registers. Its mean ``clk`` arrival,
and with it the reference of every port budget, is then 450.0 ps at SS and
271.3 ps at FF, and its port slack reads up to 47 ps better than flat timing.
The flat figures above are the ones to build the chip's tree to. Counted
from them, the paths between the ports and the end tiles meet setup with
+62.6 ps at SS and hold with +11.1 ps at FF.

Port budgets
------------

Budgets are given as the delay outside the array, counted from the mean clock
arrival at the array's registers. Every input is driven by a BUFx2 and every
output drives 2 fF in sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside delay, func (min / max)
     - shift (min / max)
     - the neighbour must
   * - ``in_valid``, ``in_data``
     - west
     - ``clk``
     - 0 / 380 ps input delay
     - 0 / 1.0 ns
     - deliver the word to the pins at most 380 ps after the reference edge,
       and not change it before the edge
   * - ``out_valid``, ``out_llr``
     - east
     - ``clk``
     - 0 / 420 ps output delay
     - 0 / 1.0 ns
     - capture with at most 420 ps of wire and setup after the pins, and
       need no hold time after the reference edge
   * - ``reg_*``
     - north
     - ``cfg_clk``
     - 0 / 2.0 ns both ways
     - 0 / 1.0 ns
     - meet the same budget as the equalizer and decoder, on ``cfg_clk``
   * - ``scan_in``, ``scan_out``
     - west, east
     - both
     - chains 0 to 16 on ``clk``, 0 / 476 ps in and 0 / 200 ps out; chain 17
       on ``cfg_clk``, 0 / 2.0 ns in and 0 / 1.0 ns out
     - 0 / 1.0 ns
     - hold ``scan_in`` steady in functional mode
   * - ``rst_n``, ``cfg_rst_n``, ``scan_en``
     - north
     - none
     - not budgeted
     - not budgeted
     - see Resets and Scan

Sign-off timed every budget at SS for setup and at FF for hold, in both
modes.

Resets
------

Both resets are asynchronous, active low and synchronized inside the array.
Each clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first transfer after release
     - returns to its reset state
   * - ``rst_n``
     - 12 ns
     - ``in_valid`` is sampled from the 5th ``clk`` edge after ``rst_n``
       rises
     - the data path, all 16 tiles, the table in use and every tile's copy
       (default table), the histogram window
   * - ``cfg_rst_n``
     - 12 ns
     - ``reg_req`` is sampled from the 3rd ``cfg_clk`` edge after
       ``cfg_rst_n`` rises
     - the register port, the level-table shadow (default table) and the
       command crossing

The two resets may come in any order, alone or together. A reset of one
domain leaves the other running and returns every handshake between them to
idle. After ``rst_n`` falls ``out_valid`` follows the stream up to the 4th
edge and is 0 from the 5th, and the words in flight are lost. A control write
that is waiting for the ``clk`` domain completes after that domain's reset.

Level-table update
------------------

The 16 expected levels are written to the shadow registers ``LEVEL[0..15]`` and
take effect with a write of ``COMMIT`` to ``CONTROL``. The array then loads the
table in use and sends it to the 16 tiles, one entry per ``clk`` cycle, and
acknowledges the write once every tile holds it.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - every tile holds the new table
     - 19 ``clk`` cycles after the commit reaches the ``clk`` domain
   * - ``reg_ack`` of the commit write rises
     - about 4 ``cfg_clk`` cycles later than for a window start
   * - words that use the old table
     - every word whose LLRs leave the east port before ``reg_req`` rises
   * - words that use the new table
     - every word sampled at the west port after ``reg_ack`` rises, except
       when ``rst_n`` falls between ``reg_req`` and ``reg_ack`` (see Outcomes
       in doc/interface.rst)
   * - words in between
     - unspecified, and the FEC decoder must treat them as it treats a
       table change on the line

Equalizer adaptation can therefore change the table at any time, with a loss
of at most the words in flight during one register write. A ``clk`` reset
restores the default table, which ``STATUS.DEFAULT_TABLE`` shows until the
next commit lands.

Pin map
-------

Pins are placed in line with the logic that serves them. Buses run with bit 0
at the end given first. Positions are the pin centres from the routed DEF.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
     - order
   * - ``in_data[191:0]``
     - west
     - M4
     - y 6.636 to 188.844
     - bit 0 at the top, bit 191 at the bottom
   * - ``in_valid``
     - west
     - M4
     - y 94.284
     -
   * - ``scan_in[17:0]``
     - west
     - M4
     - y 95.004 to 191.436
     - bit 0 lowest
   * - ``out_llr[383:0]``
     - east
     - M4
     - y 2.844 to 186.924
     - bit 0 at the top, bit 383 at the bottom
   * - ``out_valid``
     - east
     - M4
     - y 94.908
     -
   * - ``scan_out[17:0]``
     - east
     - M4
     - y 95.004 to 191.436
     - bit 0 lowest, each at the y of its ``scan_in``
   * - ``rst_n``, ``clk``, ``scan_en``
     - north
     - M5
     - x 270.444, 271.116, 271.788
     - at the middle of the edge
   * - ``cfg_rst_n``, ``cfg_clk``, ``reg_req``, ``reg_we``
     - north
     - M5
     - x 507.180 to 508.476
     - at the east end
   * - ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - north
     - M5
     - x 508.908 to 526.620
     - bit 0 westmost
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - north
     - M5
     - x 527.052 to 540.876
     - bit 0 westmost

The west and east pins match the sample and LLR pins of tiles 0 and 15, so
the symbols of engine 0's half (0 to 15) lie in the upper half of each edge.
The equalizer and the FEC decoder should place their port registers in line
with these spans.

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.7 V (TT). Its grid
uses M1 rails, M5 and M6 straps inside the tiles, M7 straps over the whole
block and an M8/M9 mesh. The supply pins are the M9 straps, 1.6 um wide at a
pitch of 21.6 um, VSS 3.2 um west of each VDD strap, over the full height.

Sign-off fed the mesh from a bump model, which the chip's bump map or top
grid must match or improve on. The model has four rows of bumps 43.2 um apart
around the block's middle (y 32.4, 75.6, 118.8 and 162.0 um), a bump over
every strap pair in each row, and VDD and VSS alternating from row to row, so
the nearest bumps of one rail are 48.3 um apart. Each bump is a 16 um pad on
the M9 strap under it. ``flow/sod_array/bumps.py`` writes the model from the
routed DEF into ``signoff/sod_array.bumps.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - result
   * - static IR drop inside a tile, from its M6 pins
     - 1% of the supply
     - 0.32%
   * - static IR drop in the top, from the bumps to the tile pins and cells
     - 2%
     - 1.83% (VSS), 0.57% (VDD)
   * - power at TT, 25 C, on the workload at 1.05 GHz
     -
     - 89.1 mW, of which 84.8 mW in the 16 tiles (5.30 mW each)

The workload is 600 words of PAM4 through the default channel with Gaussian
noise, back to back (testbench run ``workload``).
The two drops add, so the worst cell of a tile sees at most 2.15% of the
supply. The top's worst drop is at the root buffer of the clock trunk in the
north strip.

Scan
----

All flops are scan flops with a multiplexed scan input. ``scan_en`` is a
static test input. It must be 0 in functional mode and 1 while shifting, and
it is also the test enable of every clock gate, so the gated clocks run
during shift. Both clocks shift at 5.0 ns (200 MHz).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - path
   * - 0 to 15
     - ``clk``
     - 4,896 to 4,912
     - ``scan_in[i]`` on the west edge through all 16 tiles to ``scan_out[i]``
       on the east edge, one lock-up latch at each tile's output
   * - 16
     - ``clk``
     - 2,984
     - the top's ``clk`` flops, ending in a lock-up latch
   * - 17
     - ``cfg_clk``
     - 297
     - the top's ``cfg_clk`` flops, ending in a lock-up latch

Every lock-up latch is open while its clock is low, so each chain output
changes half a period after the rising edge. Chain 17 comes out inverted, and
the others with their input's polarity. Every chain shifts clean at 5.0 ns in
the gate-level shift test (``make checks``).

Hand-off views
--------------

``make handoff`` collects the views from the databases of the last
``make signoff`` into ``build/handoff/``, one folder a level, checks each of
them and writes a manifest. Nothing of it is committed. Its format and checks
are in handoff/README.rst. The views of release 1.0 come from the release run
of commit ba4d4af, whose manifest ended in PASS with every view that sign-off
read unchanged since it was judged (runs/release_1.rst). ``make handoff`` now
gives release 1.1: the ECO tile's GDS, netlist, SPEF, LEF and Liberty, the
top's released netlist and SPEF, and the top's GDS with the ECO tile merged.
Chip integration swaps only the tile's views, netlist and GDS: the tile's LEF
is equal to release 1.0's, and the top's own layout is unchanged. Its
manifest ended in PASS, with the top's sign-off recorded as OPEN on its
frozen item, a fault of the sign-off command that ``checks/top_unchanged.py``
stands in for (runs/release_1_1.rst). ``make handoff-1.0`` still gives
release 1.0's views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - array layout, with the 16 tiles merged
     - ``sod_array/sod_array.gds``
     - final stage of the array
   * - array netlist
     - ``sod_array/sod_array.v`` with ``sod_tile/sod_tile.v``
     - final stages of both levels
   * - parasitics
     - ``sod_array/sod_array.spef``, ``sod_tile/sod_tile.spef``
     - final stages of both levels
   * - constraints
     - ``sod_array.func.sdc``, ``sod_array.shift.sdc`` and the tile's pair
     - committed in ``constraints/``
   * - tile abstract
     - ``sod_tile/sod_tile.lef``
     - tile views stage, from the routed tile
   * - tile timing views
     - ``sod_tile/sod_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - tile views stage, one session a corner
   * - tile layout
     - ``sod_tile/sod_tile.gds``
     - final stage of the tile
   * - manifest
     - ``MANIFEST``
     - ``make handoff``

The SPEF of the top leaves the tiles out, so a flat analysis reads the tile's
SPEF once for each instance, as the project's flat timing check does. Each
timing view was written from the tile's SDC without a driving cell, so the
clock pin's arc holds only the tile's own tree. The views agree with flat
timing at the tile boundary within the figures in runs/flat_north_1.rst.

The 1.2 GHz grade
-----------------

Release 1.2 adds a speed grade of release 1.1 with ``clk`` at 0.833 ns
(1.2 GHz, 38.4 GBd for each array). Its function, registers, latency, ports
and pins are release 1.1's, and so are the tile's outline and the die, so the
chip's floorplan does not change. The grade drops in by swapping the views
and GDS of ``make handoff-1200`` for those of ``make handoff``. Its manifest
holds the tile's LEF to release 1.1's in macro, size and every pin
(``lef_check.py --same-as``), and the grade's top has the released die and
the same 698 pins at the same places (compared on the routed DEFs,
runs/grade_1200_1.rst). The budgets are derived in the specification (The 1.2 GHz
grade) and the figures below come from the grade's sign-off and
``make checks-1200`` (runs/grade_1200_1.rst).

What differs for the chip:

- Timing. The tile's Liberty views are the grade's, with the tile's mean
  register arrival 210 ps after its ``clk`` pin at SS (release 1.1 204 ps),
  and the top's timing closes at 0.833 ns. The port budgets of ``in_*`` (380 ps), ``out_*``
  (420 ps) and ``reg_*`` (2.0 ns) keep their values, so the neighbours keep
  119 ps less of the period. The ``clk`` chains' scan ports take 0 / 416 ps
  in and 0 / 190 ps out in functional mode.
- Clock. The mean register arrival after the ``clk`` pin is 388.6 ps at SS
  and 250.5 ps at FF (release 1.1 403.2 and 261.9 ps), with register
  arrivals from 369.6 to 446.7 ps at SS (77.2 ps of skew). The tiles' ``clk``
  pins see 186.3 to 191.6 ps, at most 3.2 ps apart between neighbours
  (12.9 ps in release 1.1). The paths between the ports and the end tiles
  meet setup with +21.6 ps at SS and hold with +14.3 ps at FF, flat.
- Power and IR drop, at TT on the workload:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 at 1.05 GHz
     - grade at 1.2 GHz
   * - tile: clock / registers / logic / leakage
     - 1.51 / 1.92 / 1.89 / 0.072 mW
     - 1.65 / 2.06 / 2.05 / 0.079 mW
   * - tile in all
     - 5.31 mW
     - 5.76 mW
   * - top's own cells: clock / registers / logic / leakage
     - 1.93 / 1.85 / 0.53 / 0.057 mW
     - 2.03 / 1.95 / 0.69 / 0.055 mW
   * - array in all (16 tiles and the top)
     - 89.3 mW
     - 96.9 mW
   * - energy per symbol
     - 2.66 pJ
     - 2.52 pJ
   * - static IR drop, tile / top
     - 0.32% / 1.83%
     - 0.15% / 1.75%

Power is averaged over the workload run, which lasts 1,485 ns at 0.832 ns
against 1,566 ns at 0.952 ns, and the run's energy rises by 2.8% (143.8
against 139.9 nJ), so power rises by 8% rather than by the 14% of the
frequency. Energy per symbol is the array's power over its symbol rate. The
static drop of each level peaks at a clock buffer, so it follows the tree's
placement more than the total current, and the grade's lower figures come
from a different tree, not from less current. The two drops add, so the
worst cell of a tile sees at most 1.90% of the supply.
