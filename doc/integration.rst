Integration notes
=================

These notes are for the chip team that places ``sod_array`` beside the lane
equalizer and the FEC decoder.

Lane division
-------------

Four instances share one 106.25 GBd lane. The equalizer must give each
instance contiguous segments of consecutive lane words, one word per cycle,
with one guard word added at each end of every segment. The FEC side
discards the guard words' LLRs. With segments of ten words, eight of them
useful, an instance needs 33.2 GBd of its 33.6 GBd. Segments shorter than
three words carry no useful word.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` enter at the north edge and are asynchronous to each
other. Both resets are asynchronous, active low, and must stay low for at
least 12 ns. The first word is taken at the 5th ``clk`` edge after ``rst_n``
rises, and the first register access at the 3rd ``cfg_clk`` edge after
``cfg_rst_n`` rises.

Scan
----

``scan_en`` is a static test input: 0 in functional mode, 1 during shift, and
it is also the test enable of every clock gate. Scan chains 0 to 15 run from
``scan_in[i]`` at the west edge to ``scan_out[i]`` at the east edge through all
16 tiles. Chain 16 holds the top's ``clk`` flops and chain 17 its ``cfg_clk``
flops. Shift runs at 5.0 ns on both clocks.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The
static IR drop is budgeted at 3% of the supply per rail: 1% inside a tile
and 2% in the top's grid down to the tile pins. Sign-off feeds the M9 mesh
from a model of the package bumps, which this note assumes to be a regular
array over the block. The chip's real bump map must be at least as dense
over the block, or the top's 2% no longer holds.

Hand-off views
--------------

The hand-off is the array GDS and netlist, the tile's LEF abstract and
Liberty views at SS, TT and FF, the SDCs of both modes, and the SPEF of each
level. ``make handoff`` builds them and collects them in
``build/handoff/`` with the tile's own GDS and netlist, one folder a level,
and a manifest of SHA-256 sums with the commit they were built from. The
array GDS already holds the 16 tiles. The SPEF of the top leaves the tiles
out, so a flat analysis reads the tile's SPEF once for each instance, as the
project's flat timing check does. Each Liberty view was written in a session
of its own corner, from the tile's SDC without a driving cell.
