Gladex-SOD interface
====================

``sod_array`` takes 32 PAM4 samples per ``clk`` cycle from the lane equalizer on
its west edge and gives 64 LLRs per cycle to the FEC decoder on its east edge.
A register port on ``cfg_clk`` at the north edge loads the level table and
reads the LLR-magnitude histogram. The figures here are exact for the build
with two engines per tile. With one engine per tile only the latency
(82 cycles), the spacing of input words (at most one every second cycle) and
``ID[3:0]`` = 1 differ, and every other rule, the 9-edge head window included,
is as for two engines.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - data clock, 0.952 ns (range below)
   * - ``cfg_clk``
     - in
     - 1
     - north
     - register clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous, active low, resets the ``clk`` domain
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - asynchronous, active low, resets the ``cfg_clk`` domain
   * - ``in_valid``
     - in
     - 1
     - west
     - ``in_data`` holds a word in this cycle
   * - ``in_data``
     - in
     - 192
     - west
     - symbol *i* at ``[6i+5:6i]``, symbol 0 first in time, two's complement
   * - ``out_valid``
     - out
     - 1
     - east
     - ``out_llr`` holds a word in this cycle
   * - ``out_llr``
     - out
     - 384
     - east
     - symbol *i* at ``[12i+11:12i]``, MSB-bit LLR in ``[12i+11:12i+6]``;
       all zero while ``out_valid`` is 0
   * - ``reg_req``
     - in
     - 1
     - north
     - access request, held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - 1
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - access done; held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, valid while ``reg_ack`` is 1 after a read, else 0
   * - ``scan_en``
     - in
     - 1
     - north
     - shift enable and the test enable of every clock gate
   * - ``scan_in``
     - in
     - 18
     - west
     - chains 0-15 through the tiles, 16 the top's ``clk`` flops, 17 its
       ``cfg_clk`` flops
   * - ``scan_out``
     - out
     - 18
     - east
     - chain outputs, in the same order

``reg_*`` ports are synchronous to ``cfg_clk`` (2.0 ns budgets both ways),
``in_*`` and ``out_*`` to ``clk`` (380 ps input delay, 420 ps output delay).

Every figure here holds for a ``clk`` period from 0.833 ns (the 1.2 GHz grade)
to 1.0 ns, a range we derive rather than run (the testbench runs at 0.832,
0.952 and 0.96 ns). Over that range one ``cfg_clk`` period of the 12 ns reset
minimum still covers the three ``clk`` cycles in which the command crossing
drops its acknowledge, and the 17 ``clk`` cycles that a commit adds stay at
about four ``cfg_clk`` cycles.

Data stream
-----------

A word sampled on ``in_data`` with ``in_valid`` at 1 at rising edge *t*
appears on ``out_llr`` with ``out_valid`` at 1 from rising edge *t* + 66. The
latency is the same for every word, and the words leave in the order they
came. There is no backpressure, and a word may come in every cycle.

The LLRs of a word depend on its own samples, on the last 12 samples of the
previous valid word since the clk reset, and on the first 12 samples of the
next valid word if that word is sampled at most 9 edges later. The
specification gives the arithmetic. An instance decodes a lane correctly
only if it is given contiguous segments of lane words with one guard word at
each end, whose LLRs are discarded.

LLR rounding
~~~~~~~~~~~~

Each LLR is half the difference *d* of two path-metric minimums, saturated to
-32 to 31. Release 1.0 rounds the half toward minus infinity and release 1.1
toward zero, and nothing else at the ports differs between them.

.. list-table::
   :header-rows: 1

   * - *d*
     - LLR, release 1.0
     - LLR, release 1.1
   * - 3
     - 1
     - 1
   * - -3
     - -2
     - -1
   * - -63
     - -32
     - -31
   * - -65
     - -32 (saturated)
     - -32 (saturated)

For the same input words, a field of ``out_llr`` differs between the releases
only where *d* is negative, odd and at least -63, and it is then one higher
in release 1.1. ``out_valid``, the latency and every other field are the same.
The histogram bins count the LLRs that leave the east port, so they follow the
release. ``ID`` reads the same in both releases.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them
until ``reg_ack`` rises. The port raises ``reg_ack`` one edge after it samples
the request, except for a control write with a command, which waits for the
clk domain. The master then drops ``reg_req``, and the port drops ``reg_ack``
one edge after it samples that. The next request may be raised once
``reg_ack`` is 0 again. A request arriving while the port still waits for the
command crossing to return to idle waits as well.

Registers
---------

An address with no register reads zero and ignores writes. A write to a
read-only register is acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - read
     - 0x534F44 _ 1 _ E
     - [31:8] ``0x534F44``, [7:4] version 1, [3:0] engines per tile
   * - 0x001
     - ``STATUS``
     - read
     - see bits
     - [0] ``DEFAULT_TABLE``, [1] ``WINDOW_RUNNING``, [2] ``WINDOW_DONE``,
       [3] ``CLK_RESET``
   * - 0x002
     - ``CONTROL``
     - write
     - reads 0
     - [0] ``COMMIT``, [1] ``WINDOW_START``
   * - 0x003
     - ``WINDOW_LENGTH``
     - read/write
     - 0
     - [23:0] words per window, 0 meaning 2^24; upper bits read 0
   * - 0x010-0x01F
     - ``LEVEL[0..15]``
     - read/write
     - default table
     - [5:0] shadow entry, two's complement; upper bits read 0
   * - 0x020-0x03F
     - ``BIN[0..31]``
     - read
     - none
     - [31:0] count of magnitude *i* (bin 31 holds 31 and 32)

Status bits:

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - ``DEFAULT_TABLE``
     - the default table is in use (set by the clk reset and cleared once a
       commit's update has sent its last entry to the tiles)
   * - ``WINDOW_RUNNING``
     - a histogram window is counting
   * - ``WINDOW_DONE``
     - the bin-read qualifier, set when the last started window has finished
       and the bins may be read
   * - ``CLK_RESET``
     - the clk domain is in reset

``DEFAULT_TABLE`` and ``WINDOW_RUNNING`` are flags of the clk domain read
through synchronizers, so they lag by up to three ``cfg_clk`` cycles.

Level table
~~~~~~~~~~~

Writes to ``LEVEL`` go to the shadow only. A write of ``CONTROL`` with
``COMMIT`` copies the shadow into the transfer copy and loads it into the table
in use in the clk domain, which then sends it to every tile's copy, one entry
per ``clk`` cycle. The write is acknowledged once every tile holds the new
table. The clk side sends its acknowledge 19 ``clk`` cycles after the commit
reached the clk domain, and ``reg_ack`` follows after the acknowledge's
synchronizer, so a commit write takes about four ``cfg_clk`` cycles longer
than a window start. All tiles change an entry in the same cycle. Words whose
LLRs leave the east port before the commit's ``reg_req`` rises used the old
table, and words sampled at the west port after its ``reg_ack`` rises use the
new one, except that if ``rst_n`` falls between its ``reg_req`` and its
``reg_ack`` this holds from the 24th ``clk`` edge after ``rst_n`` rises (see
Outcomes). The words between are unspecified, unless the commit loads the
table already in use, which changes no word.

The shadow resets to the default table with ``cfg_rst_n``. The table in use
and the tiles' copies reset to the default with ``rst_n``.

Histogram
~~~~~~~~~

A write of ``CONTROL`` with ``WINDOW_START`` clears ``WINDOW_DONE``, and in the
clk domain clears all bins and starts a window of ``WINDOW_LENGTH`` valid
output words. The window takes ``WINDOW_LENGTH`` at the start write, and a
later write applies to the next start. The window counts consecutive words as
they leave the east port, starting with the first word that leaves after the
start reached the clk domain, which is between the start's ``reg_req`` and its
``reg_ack``. If ``rst_n`` falls before the start's ``reg_ack`` rises, the start
is carried out after the reset, and its window begins with the first word that
leaves after the reset. When the last word has been counted,
``WINDOW_RUNNING`` falls and ``WINDOW_DONE`` rises. A bin read returns 0 while
``WINDOW_DONE`` is 0.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit while a commit is pending
     - cannot meet, because a commit holds the port until it lands and the
       second commit waits for the first handshake to end
   * - level-table write during a commit
     - cannot meet, for the same reason. The write follows the commit and
       goes to the shadow, which the landed commit no longer reads
   * - commit, level write or window start while the update is sent
     - cannot meet, because the update runs inside the commit write, whose
       ``reg_ack`` waits for its last entry
   * - commit and window start in one write
     - both are carried out in the same clk cycle and acknowledged together
       once the update has ended; the window may count words that saw a
       mixed table
   * - window start while a window is running
     - the running window ends uncounted, the bins are cleared and a new
       window starts; words that had entered the histogram pipeline before
       the start are not counted
   * - bin read while a window is running
     - returns 0
   * - level change under traffic
     - words in flight are unspecified, all others are exact (see above)
   * - ``rst_n`` alone
     - the clk domain clears its valids, words in flight are lost, the table
       in use returns to the default and ``DEFAULT_TABLE`` is set. A running
       window ends without done and its bins stay unreadable; a finished
       window stays readable. Counting from edge *E*, at which the window's
       last word is first on ``out_valid``, a fall of ``rst_n`` after edge
       *E* + 1 or later leaves the window readable, and one after edge *E*
       or earlier ends it unreadable (exact in simulation with ``rst_n``
       changed between edges). The register port keeps working, and a control
       write waits until the clk domain leaves reset
   * - commit request pending at ``rst_n``
     - if ``rst_n`` falls before the commit's ``reg_ack`` rises, the commit
       lands after the reset and ``DEFAULT_TABLE`` is then clear. If it falls
       after, the default table is in use and ``DEFAULT_TABLE`` is set.
       A reset in the middle of the update returns every tile's copy to the
       default, and the whole update is sent again after the reset. When a
       commit is carried out after the reset, words sampled before the 24th
       ``clk`` edge after ``rst_n`` rises are unspecified, and later ones use
       the committed table, for a commit whose ``reg_req`` rose at least three
       ``cfg_clk`` periods before ``rst_n`` rises. A commit written later, or
       one that waits behind another command sent again after the reset, is
       an ordinary commit (see Level table).
       Other accesses wait until the commit has landed
   * - ``cfg_rst_n`` alone
     - the register port clears its state, the shadow returns to the default,
       ``WINDOW_LENGTH`` to 0 and ``WINDOW_DONE`` to 0. A control write in
       progress is either carried out or dropped. The data stream keeps
       running, and the table in use is kept. A window that is running goes
       on counting in the clk domain, but its done no longer sets
       ``WINDOW_DONE``, so its bins stay unreadable until the next start.
       A commit whose update has started is sent to every tile in full
   * - both resets together
     - both domains start from reset, with the default table in use
   * - access in the first cycle after a reset
     - a word sampled at the 5th ``clk`` edge after ``rst_n`` rises is taken,
       and so is a request sampled at the 3rd ``cfg_clk`` edge after
       ``cfg_rst_n`` rises
   * - access during a reset
     - ``in_valid`` is ignored and ``out_valid`` is 0 while the clk domain is
       in reset. ``reg_ack`` stays 0 and requests wait while the cfg_clk
       domain is in reset. ``cfg_rst_n`` acts from the 3rd ``cfg_clk`` edge
       after it falls. At the first two the port may still acknowledge an
       access, and the reset then returns a written ``LEVEL`` or
       ``WINDOW_LENGTH`` register to its reset value

Each reset must be held low for at least 12 ns, a minimum that the
specification derives.

Tile ports
----------

``sod_tile`` is the hardened partition. Its pins abut the neighbouring tiles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - data clock
   * - ``rst``
     - in
     - 1
     - north
     - synchronous, active high, registered once inside
   * - ``tile_id``
     - in
     - 4
     - north
     - tied to the instance index by the top
   * - ``level_write``
     - in
     - 1
     - north
     - update bus, loads entry ``level_index`` of the tile's level copy with
       ``level_value``. The bus is registered once inside, and the copy
       loads one cycle later
   * - ``level_index``
     - in
     - 4
     - north
     - update bus, entry 4 *s* + *p*
   * - ``level_value``
     - in
     - 6
     - north
     - update bus, the entry's level in two's complement
   * - ``smp_in_valid``, ``smp_in_tag``, ``smp_in_data``
     - in
     - 1, 4, 192
     - west
     - sample chain from the west neighbour or the west port stage
   * - ``smp_out_valid``, ``smp_out_tag``, ``smp_out_data``
     - out
     - 1, 4, 192
     - east
     - the tile's chain register
   * - ``llr_in_valid``, ``llr_in_data``
     - in
     - 1, 384
     - west
     - LLR chain from the west neighbour, tied to 0 at tile 0
   * - ``llr_out_valid``, ``llr_out_data``
     - out
     - 1, 384
     - east
     - the tile's LLR chain register
   * - ``scan_en``
     - in
     - 1
     - north
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - chain outputs behind lock-up latches

Each east pin sits at the same y as its west twin on M4. ``smp_out_data``
is not zeroed, and is valid only with ``smp_out_valid``.
