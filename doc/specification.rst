Gladex-SOD specification
========================

Gladex-SOD is a soft-output sequence detector for one PAM4 lane share of an
optical module DSP. It runs block-parallel max-log BCJR over a one-tap ISI
channel and turns 32 six-bit samples per clock into 64 six-bit LLRs per clock,
at 1.05 GHz (33.6 GBd). The lane equalizer feeds it from the west and the
inner soft-decision FEC decoder takes its LLRs on the east.

The block is one row of 16 identical hardened tiles (``sod_tile``) under a thin
top level (``sod_array``). Every input word travels east through all 16 tiles
in a registered sample chain, and tile *k* keeps the words whose tag is *k*.
Each tile therefore has 16 cycles per word, and its two engines each decode
one 16-symbol half of it. The decoded LLR word travels on east in a second
registered chain, so every word sees the same latency whichever tile owns it.

The port and register tables are in the interface document
(doc/interface.rst).

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clocks
     - ``clk`` 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C; ``cfg_clk`` 4.0 ns,
       asynchronous; both 5.0 ns in scan shift
   * - uncertainty
     - setup 22 ps, hold 8 ps, on every clock in every mode
   * - derates
     - 5% early and late on cells and nets
   * - port budgets
     - ``in_*`` 380 ps input delay, ``out_*`` 420 ps output delay, ``reg_*``
       2.0 ns both ways; every port 1.0 ns in shift
   * - throughput and latency
     - 32 symbols per cycle (33.6 GBd); at most 72 cycles, the same for every
       word
   * - threshold voltages
     - LVT unrestricted, SLVT at most 28% of the cells of each level and of
       the whole array
   * - clock skew
     - 60 ps inside a tile, 120 ps across the array
   * - hold buffers
     - under 7% of the cell area of each level
   * - clock gating
     - 90% of flops or more behind clock gates
   * - scan
     - full scan, at most 10,000 flops a chain
   * - utilization
     - 68% in the tiles, 66% in the top over its own regions
   * - channels
     - at most 10 um between tiles
   * - layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 for power
   * - static IR drop
     - 3% per rail: 1% in the tile and 2% in the top

Numbers and formats
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - sample
     - 6-bit two's complement, -32 to 31; symbol *i* of a word at
       ``in_data[6i+5:6i]``, symbol 0 first in time
   * - level
     - 6-bit two's complement; entry ``4s + p`` is the expected sample for
       current symbol *s* and previous symbol *p*
   * - symbol value
     - 0 to 3 from the lowest level up, carrying the Gray bits 00, 01, 11, 10
       (MSB first)
   * - branch metric
     - 6-bit unsigned, ``min((y - L)^2, 63)``
   * - state metric
     - 8-bit unsigned, modulo 256; state = previous symbol
   * - LLR
     - 6-bit two's complement, -32 to 31; positive means the bit is more
       likely 0; symbol *i* at ``out_llr[12i+11:12i]``, MSB-bit LLR in the
       upper 6 bits

The default level table models a main tap of 6 and a post-cursor of 3 on the
PAM4 alphabet (-3, -1, 1, 3): ``L[4s+p] = 6 a(s) + 3 a(p)``, which spans -27
to 27. The clk reset loads it.

Arithmetic
----------

Branch metrics
~~~~~~~~~~~~~~

For a sample *y* every recursion unit forms the 16 metrics
``g(p, s) = min((y - L[4s+p])^2, 63)``. The difference needs 7 bits. Because
``8^2 = 64`` already saturates, a magnitude of 8 or more gives 63 and smaller
magnitudes give the exact square, which is at most 49.

Forward and backward steps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trellis has four states and four branches into each state (radix 4, one
symbol per step). With alpha indexed by the state before symbol *j*:

``alpha[j+1](s) = min over p of (alpha[j](p) + g_j(p, s))``

``beta[j](p) = min over s of (g_j(p, s) + beta[j+1](s))``

Metrics are kept modulo 256. Every state is reached from every state in one
step, so the live metrics of one step span at most 63 and the four
candidates of a compare span at most 126. One candidate is therefore smaller
than another if and only if the sign bit of their 8-bit difference is set,
and the result is the true minimum modulo 256.

The four-way compare-select is parallel: six pairwise compares and a one-hot
select in which the lowest index wins a tie. Only the minimum value leaves the
unit, so a tie never changes a result. The select is never all-zero or
multi-hot, and an assertion in the RTL checks that. Each compare is the sign
of the difference of two candidates, which synthesis folds into one add tree
with the candidate adds. Taking the branch-metric differences a cycle early
was tried and gave no faster loop, for 672 more flops per engine (run record
runs/acs_loop.rst), so the RTL compares the candidates directly. The lesson
on priority chains versus parallel selects (Logic Synthesis, Synthesis
Foundations, "Priority Chains versus Parallel Selects") explains why the
one-hot AND-OR form is only equal to the priority chain while the select
stays one-hot.

A warm-up starts from equal metrics (all zero). Where a neighbour word is
missing, the recursion starts from equal metrics at the sub-block edge.

LLRs
~~~~

For symbol *j* of a sub-block, alpha[j] and beta[j+1] are first normalized to
state 0 (``a(p) = alpha(p) - alpha(0)`` and ``b(s) = beta(s) - beta(0)``, read
as signed 8-bit, which is exact since the spread is below 128). Each of the 16
branches gives ``S(p, s) = a(p) + g_j(p, s) + b(s)`` (10 bits signed). The LLR
of a bit is the minimum of *S* over the branches whose symbol *s* has that bit
at 1, minus the minimum over those with the bit at 0. The MSB is 1 for
symbols 2 and 3, the LSB for symbols 1 and 2. The difference *d* is halved
and saturated to -32 to 31.

The requirement that *d* be halved with truncation allows either rounding, so
this specification fixes one for each release. Release 1.0 halves *d* by an
arithmetic shift right, which rounds toward minus infinity. Release 1.1 rounds
toward zero, so that *d* and -*d* give LLRs of equal magnitude wherever
neither saturates. Its RTL adds the sign bit of *d* before the same shift.

.. list-table::
   :header-rows: 1

   * - *d*
     - release 1.0
     - release 1.1
   * - 3
     - 1
     - 1
   * - -3
     - -2
     - -1
   * - -1
     - -1
     - 0
   * - 36 and -36
     - 18 and -18
     - 18 and -18
   * - -63
     - -32
     - -31
   * - 64 and -64
     - 31 (saturated) and -32
     - 31 (saturated) and -32
   * - -65
     - -32 (saturated)
     - -32 (saturated)

The two releases therefore differ only where *d* is negative, odd and at
least -63. There the LLR of release 1.1 is exactly one above that of release
1.0, and everything else on the east port (``out_valid``, the other fields,
the latency and the word order) is the same. An LLR of 0 now also comes from
*d* = -1, and -32 is reached only from *d* = -64 and below. The histogram
counts the LLRs as they leave, so each moved LLR lands one bin lower, except
that -32 and -31 both fall in bin 31.

Word flow
---------

The west port stage registers ``in_valid`` and ``in_data`` and adds a 4-bit
tag, the count of valid words since the clk reset modulo 16. Tile *k*
captures the word whose tag equals its ``tile_id``.

Each tile also watches every valid word that passes through its chain
register:

* It keeps the last 12 symbols (20 to 31) of the most recent valid word since
  reset, whatever the gap. At a capture this tail is stored with the word as
  its previous tail.
* After a capture it stores the first 12 symbols (0 to 11) of the next valid
  word as the next head, but only if that word passes the chain register
  within 9 cycles of the captured word (at most 8 idle cycles between).

The two engines take overlapping 40-symbol windows of the word and its
neighbours:

.. list-table::
   :header-rows: 1

   * - engine
     - forward warm-up (12 steps)
     - sub-block
     - backward warm-up (12 steps)
   * - 0
     - previous tail, symbols 20-31
     - own symbols 0-15
     - own symbols 16-27
   * - 1
     - own symbols 4-15
     - own symbols 16-31
     - next head, symbols 0-11

With no valid word since reset, engine 0's forward recursion starts from
equal metrics at symbol 0. With no next head, engine 1's backward recursion
starts from equal metrics after symbol 31.

The 9-cycle window for the next head is the interface rule. The schedule
below first reads the head 16 cycles after the capture, so the rule leaves
7 cycles of slack, which keeps room to move the backward warm-up earlier.

Lane segments
~~~~~~~~~~~~~

Four instances share one 106.25 GBd lane, so no instance sees the lane as one
continuous stream. The overlap logic uses the previous and next valid words,
which must be the lane words adjacent in time. The equalizer must therefore
deal the lane to the instances in contiguous segments of consecutive words,
sent one word per cycle, with one extra lane word at each end of a segment.
The receiver discards the LLRs of those two guard words. The first guard word
gives the first useful word its previous tail, and the last guard word gives
the last useful word its next head. Eight useful words in ten sent need
33.2 GBd, within the 33.6 GBd of one instance. A segment may follow the
previous one after any gap, because the guard words absorb the wrong
neighbours.

Tile schedule
-------------

Cycle *t* is the clock period that follows rising edge *t*. A register loaded
at edge *t* shows the new value during cycle *t*. The word's count starts at
edge 0, when the west port register samples ``in_data``.

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - event for a word owned by tile *k*
   * - edge 0
     - west port register samples the word and its tag
   * - edge *k* + 1
     - chain register of tile *k* loads the word; the tag compare runs in
       cycle *k* + 1
   * - edge *c* = *k* + 2
     - a free sample slot loads the word and the previous tail
   * - edges *c* + 1 to *c* + 9
     - the next valid word, if any, leaves its head in the slot
   * - cycles *c* to *c* + 11
     - forward warm-up branch metrics read window symbols 0-11
   * - cycles *c* + 1 to *c* + 12
     - forward warm-up steps; alpha[0] shows in cycle *c* + 13
   * - cycles *c* + 13 to *c* + 28
     - alpha[j] is written to the store in cycle *c* + 13 + *j*; the forward
       steps run in cycles *c* + 13 to *c* + 27
   * - cycles *c* + 16 to *c* + 27
     - backward warm-up branch metrics read window symbols 39 down to 28
   * - cycles *c* + 17 to *c* + 28
     - backward warm-up steps; beta at the sub-block end shows in cycle
       *c* + 29
   * - cycles *c* + 29 to *c* + 44
     - backward pass: symbol 15 - *m* in cycle *c* + 29 + *m*, reading
       alpha from the store and forming the LLR sums
   * - edges *c* + 30 to *c* + 47
     - LLR stages: sums, minimums, then the reorder buffer, which holds symbol
       *j* from edge *c* + 47 - *j*
   * - edge *c* + 48 = *k* + 50
     - the tile's LLR chain register takes the reorder buffer in place of the
       empty slot that arrives from the west
   * - edge 65
     - tile 15's LLR chain register holds the word
   * - edge 66
     - east port register presents the LLRs

The latency is 66 cycles for every word, against the limit of 72.
The sum is 1 (west port) + *k* (sample chain) + 1 (capture) + 1 (branch
metric) + 12 + 15 + 16 + 3 (LLR) + 1 (insert) + (15 - *k*) (LLR chain) + 1
(east port). The 6 spare cycles stay in reserve for timing.

Units per engine
~~~~~~~~~~~~~~~~

Each engine has four recursion units (forward warm-up, forward, backward
warm-up, backward), each with a branch-metric stage, plus the
forward-metric store and the LLR unit. At the minimum spacing of 16 cycles
every unit finishes one word before it starts the next:

.. list-table::
   :header-rows: 1

   * - unit
     - busy (cycles after capture)
     - next word starts
   * - forward warm-up
     - 1-12
     - 17
   * - forward
     - 13-27
     - 29
   * - backward warm-up
     - 17-28
     - 33
   * - backward and LLR
     - 29-44
     - 45

A unit is clock gated while idle.

Forward-metric store
~~~~~~~~~~~~~~~~~~~~

The store holds alpha[0] to alpha[15] of one sub-block in flops
(16 x 4 x 8 bits per engine). Its address direction alternates from one word
to the next: one word writes alpha[j] at address *j*, the next at 15 - *j*.
The backward pass of word *n* reads alpha[15 - *m*] in cycle *c* + 29 + *m*.
At the minimum spacing the next word writes the same address in that same
cycle, and the flop still returns the old value at the read. The margin is
zero, so the read has no register ahead of it and there is no turnaround
cycle. An assertion checks that no address is written again before it has
been read. At a longer spacing the write comes later and the margin grows.

Sample slots
~~~~~~~~~~~~

A word needs its samples from the capture edge until the last backward
branch metric in cycle *c* + 43. At the minimum spacing, words *n*, *n* + 16
and *n* + 32 of one tile overlap, so each tile has three slots, used in turn.
A slot holds 32 own symbols, the previous tail and the next head
(56 symbols, 336 bits) and two valid flags.

Reorder buffer
~~~~~~~~~~~~~~

The LLRs come out in reverse order, symbol 15 - *m* of each engine in cycle
*c* + 29 + *m*. They are written straight to their stream position in one
384-bit reorder buffer, so no second buffer is needed: the insertion at edge
*c* + 48 samples the buffer at the same edge as the next word's first write.

One engine per tile
~~~~~~~~~~~~~~~~~~~

``ENGINES`` in the tile package may be 1 for the first cell count only. One
engine then decodes half 0 from the capture and half 1 from 16 cycles later,
and the insertion moves to edge *c* + 64. Words may then arrive at most every
second cycle (16.8 GBd) and the latency is 82 cycles, so this build misses both
the throughput and the latency limit and cannot sign off. At the ports only the
latency, the spacing and ``ID[3:0]`` = 1 differ. Every other rule, the 9-edge
head window included, is as for two engines, because ``ENGINES`` changes only
the engines and their schedule. The testbench runs only the planned build of
two engines.

Top level
---------

West port stage
  Input registers for ``in_valid`` and ``in_data`` and the tag counter. The
  data registers have no reset and are clock gated on ``in_valid``.

East port stage
  Output registers for ``out_valid`` and ``out_llr``. ``out_llr`` is forced to
  zero in every cycle where ``out_valid`` is 0.

Register port
  A four-phase request/acknowledge port on ``cfg_clk`` with the register map
  in the interface document.

Level table
  A 16-entry shadow in ``cfg_clk``, a transfer copy without reset taken at
  the commit write, a four-phase crossing into ``clk`` and the table in use.
  The table in use has a reset to the default, and a status flag records
  that the default is in use. Every commit that lands clears the flag. After
  each commit the top sends the table to the tiles' copies over an 11-bit
  update bus, one entry per cycle (see Level-table update).

Histogram
  For each valid output word the 64 LLR magnitudes, clamped to 31, are counted
  into 32 bins of 32 bits. A window covers up to 2^24 words, so a bin can
  reach at most 2^30 and never overflows. The pipeline runs in four stages:
  the clamped 5-bit magnitudes, a decode and population count per bin and
  group of 16 LLRs, the sum of the four groups, and the accumulation. Each bin
  adds in two 16-bit halves with a registered carry between them, so done
  comes one cycle after the last word's low half. The bins have no reset and
  are cleared by a window start. Registering the magnitudes rather than the
  one-hot decode saves about 1,700 flops in the east column.

Command crossing
~~~~~~~~~~~~~~~~

A write to the control register with a command (commit, window start, or
both) is carried to ``clk`` by one four-phase handshake. The ``cfg_clk`` side
holds the command and the table transfer copy stable while its request is
high. The ``clk`` side synchronizes the request in two stages, carries out the
command on the request's rising edge and raises its acknowledge, which is
synchronized back in two stages. For a commit the acknowledge also waits until
the level-table update has reached every tile. The register port
acknowledges the control write only once that acknowledge has returned, and
the request then falls.
While ``clk`` is in reset its acknowledge stays low, so a control write waits
and is carried out after the reset ends.

A clk reset can also undo a command that the ``clk`` side has already carried
out while its acknowledge is still on the way back. The ``cfg_clk`` side
therefore watches a synchronized copy of ``rst_n`` (status bit ``CLK_RESET``).
An acknowledge that arrives while that copy shows a reset is ignored, and the
held command is sent again once the reset ends. The same happens when the reset
shows up within two ``cfg_clk`` cycles after the command completed. At the port
the boundary is the rising edge of ``reg_ack``. A clk reset that starts before
it is followed by the command, and one that starts after it leaves the default
table in use. Other accesses wait while a command is sent again.

The window's done flag crosses back through a two-stage synchronizer. The
bin-read qualifier lives in ``cfg_clk``. The start write clears it, and the
arriving done of that window sets it. A bin read returns zero while it is
clear, and the bins are stable while it is set.

Level-table update
~~~~~~~~~~~~~~~~~~

Each tile keeps its own copy of the 16 levels at its north edge, where its
engines' branch-metric units read it. The top does not broadcast the whole
table. After a commit it sends one entry per cycle over an update bus of 11
wires (``level_write``, ``level_index[3:0]``, ``level_value[5:0]``) that runs
along the north strip to every tile. Each tile registers the bus at its pins
and in the next cycle loads the addressed entry of its copy. Each entry of 6
flops sits behind a separate clock gate, which opens only for that load or for
a reset, so each entry is clocked once per commit. A reset wins over a load,
and the tile's ``rst`` also clears the bus valid in its input register.

Counting from the ``clk`` cycle *c* in which the commit is carried out:

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - *c*
     - the commit fires, the table in use loads the transfer copy and the
       update counter starts
   * - *c* + 1 + *k*
     - the counter selects entry *k* (0 to 15) of the table in use
   * - *c* + 2 + *k*
     - the top's bus register holds entry *k* with ``level_write`` at 1
   * - *c* + 3 + *k*
     - every tile's input register holds entry *k*
   * - *c* + 4 + *k*
     - entry *k* of every copy holds its new value
   * - *c* + 19
     - every copy holds the new table, and the crossing raises its
       acknowledge

All tiles load an entry in the same cycle, so the tiles always hold the same
table. From *c* + 4 to *c* + 18 that table is mixed, and in cycle *c* + 4 + *k*
entries 0 to *k* are new and the rest old. The ``clk`` side raises its
acknowledge while its synchronized request is high, once the command has been
carried out and while the update counter and the bus register are idle. The
acknowledge of a commit therefore leaves the ``clk`` domain in cycle *c* + 19,
together with the last entry. The ``DEFAULT_TABLE`` flag clears in cycle
*c* + 18, once the last entry is on the bus. It then needs at least one
``cfg_clk`` period (about four ``clk`` cycles) to reach the register port, so
``reg_ack`` of a commit write rises only after every tile holds the new table.
A commit write takes 17 ``clk`` cycles (about four ``cfg_clk`` cycles) longer
than a window start.

At the ports the rule is simple. A word whose LLRs leave the east port before
the commit's ``reg_req`` rises used the old table, and a word sampled at the
west port after its ``reg_ack`` rises uses the new one, except when ``rst_n``
falls between the two (see below). The words in between, those in flight
while the handshake and the update run, are unspecified, unless the commit
loads the table already in use. Every entry is then rewritten with the value
it holds, so every word stays exact, including those in flight.

The update runs only inside a commit write, and that write holds the register
port until ``reg_ack``. A second commit, a level write or a window start can
therefore not arrive while entries are still on their way. A commit and a
window start in one write start the window in cycle *c*, so that window may
count words that saw a mixed table. A short window can then end before the
acknowledge returns. Its done flag is a level that holds until the next start,
so the register port, which takes the done only after the start's
acknowledge, sets ``WINDOW_DONE`` right after it.

Only a ``cfg_clk`` reset can end a commit write before its update ends. It
drops the request, so the acknowledge stays low and no late acknowledge can
complete a later write. A request that reaches the ``clk`` side while entries
of the old update are still being sent is carried out at once. A commit
restarts the update at entry 0 with its table, a window start starts its
window, and either acknowledge waits until the update is idle.

A ``clk`` reset in mid-update resets every tile's copy to the default table
with the tile's ``rst``, and the top's update counter and bus valid with the
top's copy of the reset, on the same edge. Whatever had been loaded, every
tile then holds the default. The commit's request is still high, so the
crossing carries the commit out again in the first cycle after the reset and
sends all 16 entries once more. The same happens when ``rst_n`` falls shortly
before the commit's ``reg_ack`` rises and the ``cfg_clk`` side sees the reset
only after it, and then sends the command again. Counting edges of ``clk``
from the rise of ``rst_n``, the domain leaves reset after the 4th edge, the
commit loads the table at the 5th and the last entry reaches the copies at the
23rd. Words sampled from the 24th edge on use the committed table, and earlier
ones are unspecified. A ``cfg_clk`` reset in mid-update leaves the ``clk`` side
to finish it, so the commit is carried out in full even though its acknowledge
is never taken.

The update does not lengthen any reset. The copies take the default on the
first reset cycle, and the two registers of the bus are cleared within two
cycles, well inside the 12 ``clk`` cycles of the shortest ``rst_n``. The
``cfg_clk`` reset's bound still holds, since the ``clk`` side's
acknowledge is either already high and falls within three cycles of the
request, or low and stays low. Unless a commit is carried out again after the
reset, the first word, sampled at the 5th ``clk`` edge, sees the default table
in every tile.

We weighed a second way, passing the table from tile to tile over abutting
west and east pins. It would take the table out of the strip altogether, but
it costs each tile 96 more east pins with their drivers, a delay cell on each
of 96 more chain inputs to meet the chain hold budget, and a table that
reaches tile 15 sixteen cycles after tile 0. The bus leaves 11 wires across
each cut of the strip instead of 96, takes 85 pins and their input buffers off
each tile, and adds 11 input flops, 16 clock gates and a 4-to-16 decode to
it.

Resets
~~~~~~

Every flop has a synchronous reset or none, because no scan flop of the kit
has an asynchronous one. Data registers have no reset, while valids,
counters and state machines do. Each of ``rst_n`` and ``cfg_rst_n`` is
synchronized by two flops in its domain. The synchronized clk reset is
registered once in the top, drives every tile's ``rst`` pin, and is
registered once more inside each tile, so the clk domain leaves reset on one
edge. The top's clk logic uses a copy of the same depth. The cfg_clk side
also synchronizes ``rst_n`` itself in two stages, which it shows in the status
register and uses in the command crossing.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first edge that takes a transfer after release
   * - ``rst_n``
     - 12 ns (3 cfg_clk periods)
     - the 5th rising edge of ``clk`` after ``rst_n`` rises samples
       ``in_valid``
   * - ``cfg_rst_n``
     - 12 ns (3 cfg_clk periods)
     - the 3rd rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises samples
       ``reg_req``

The clk reset needs two clk edges for its synchronizer, but the cfg_clk
side must also see it, which takes two cfg_clk edges plus one for the
arrival phase, so 3 cfg_clk periods. The cfg_clk reset must hold the request
low until the clk side has dropped its acknowledge (at most three clk
cycles) and its acknowledge synchronizer has cleared. Three cfg_clk
periods cover both.

After ``rst_n`` falls, ``out_valid`` follows the stream up to the 4th rising
edge and is 0 from the 5th. Words in flight are lost, the tag counter
restarts at 0, and the first word after the reset has no previous tail. The
tiles' level copies and the table in use return to the default table. A
reset of one domain alone leaves the other running, and the handshakes
between them return to idle.

Clocks, clock gating and scan
-----------------------------

``clk`` and ``cfg_clk`` are asynchronous to each other, and in scan shift
``scan_en`` is held at 1.

Every register bank with an enable sits behind a clock gate: chain registers
on valid, store addresses, sample slots, reorder positions, idle recursion
units and the histogram. The clock gate, synchronizer and lock-up latch are
wrapper modules (``sod_clock_gate``, ``sod_sync``, ``sod_lockup``).
``scan_en`` is the test enable of every clock gate.

All flops are scan flops. Sixteen chains run west to east through all tiles,
each entering a tile at ``scan_in[i]`` and leaving at ``scan_out[i]`` through a
lock-up latch, with a matching pin pair on the two edges. The top has one
chain for its ``clk`` flops (16) and one for its ``cfg_clk`` flops (17). At
about 5,000 flops a tile each chain holds about 5,000 flops, half the limit.
Stitching follows placement, one clock gate's flops at a time, since a
hop between two gates' branches of the tree needs a hold cell.

Physical plan
-------------

Floorplan
~~~~~~~~~

The first estimate was about 19,000 cells and 5,000 flops per tile and 24,000
cells in the top. The first synthesis gave 20,600 cells and 4,890 flops per
tile and 17,000 cells in the top, 346,000 in all (runs/synth_counts.rst), and
those are the planned sizes from here on.

The first estimate came to about 328,000 placed cells before repair. The
routed array holds 407,731 cells in its netlists, 24% more. Logic, flops,
clock gates and lock-up latches account for 348,254 of them, close to the
348,976 cells of synthesis. The rest are the 59,477 buffers (14.6%) that the
clock tree, hold repair and setup, slew and port repair added. Tap cells, end
caps and fillers are placed as well but are not in the netlists, and no decap
cells are placed. The figures come from
``python3 checks/cell_census.py`` on the final DEFs and netlists, which
``make checks`` runs.

.. list-table::
   :header-rows: 1

   * - kind
     - tile
     - top
     - array (16 tiles and the top)
   * - logic and flops
     - 20,546
     - 17,356
     - 346,092
   * - clock gates
     - 118
     - 16
     - 1,904
   * - clock tree buffers
     - 607
     - 380
     - 10,092
   * - hold buffers
     - 1,542
     - 588
     - 25,260
   * - repair buffers
     - 1,415
     - 1,485
     - 24,125
   * - lock-up latches
     - 16
     - 2
     - 258
   * - cells in the netlists
     - 24,244
     - 19,827
     - 407,731
   * - tap cells and end caps
     - 1,736
     - 2,863
     - 30,639
   * - fillers
     - 65,658
     - 51,933
     - 1,102,461

The logic includes 81,697 flops and 577 tie cells. Clock gates are counted
apart from it. Most repair buffers (22,906) come from setup repair. The table below gives the first cut
and the final layout, whose outlines are fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - region
     - first cut
     - final
     - contents
   * - tiles 0-15
     - 30 x 170 um, 2 um channels
     - 30.348 x 188.460 um, 2.052 um channels, 32.4 um pitch
     - engine 0 in the upper half, engine 1 in the lower half, chain
       registers along the west and east edges, level-table copy and clock
       entry at the north edge
   * - north strip
     - full width x about 10 um
     - 540 x 1.08 um (4 rows)
     - register port and command crossing at the east end, the level table
       and its update bus registers at the middle, reset and clock trunk
   * - west port column
     - about 2 um x tile height
     - 2.16 x 188.46 um
     - input port registers in line with tile 0's sample pins
   * - east port column
     - about 4 um x tile height
     - 17.06 x 188.46 um
     - output port registers in line with tile 15's LLR pins, the whole
       histogram and the register port's bin read mux

The die is 542.16 x 194.40 um (2.79:1).

Pins follow the data. Sample and LLR pins for symbols 0-15 lie along engine
0's half of the edge and symbols 16-31 along engine 1's. Tile pins on the
west and east edges use M4, with each east pin at the same y as its west
twin, and north pins use M5. On the top's north edge ``clk``, ``rst_n`` and
``scan_en`` sit at the middle, and the register port's pins (``reg_*``,
``cfg_clk``, ``cfg_rst_n``) at the east end, over the logic they serve.
Channels and columns carry no tile-to-tile logic, and the channels are
placement blockages. All tiles are placed R0.

The tile's height first followed from its synthesized area. Cells grow about
15% from the scan netlist to the routed layout (clock tree, hold cells and
repair), so the outline allowed for 16%. It was then frozen at 694 rows, and
the routed tile with the update bus fills 66.8% of its core (5,484 um2).
Logic that both engines share, such as terms of the level table, stays in the
band between the two engine fences.

The level table sits in a region at the middle of the strip with its update
counter and bus register, so that no tile is more than half the row from the
bus register. Left to the placer, it would go to the register port at the
east end, and the 96-bit broadcast that it replaced then crossed 470 um to
tile 0 in one cycle.

The strip used to be sized by its wires. The 96-bit broadcast, ``rst`` and
``scan_en`` ran its whole length, a trial global route overflowed on 10 rows,
and 12 rows left the top's own regions at 55% against the 66% target (run
record runs/array_place_13.rst). The update bus leaves 13 wires along the
strip, so its height now follows from the top's cells like the columns'. The
top's own regions of 4,267 um2 hold 2,891 um2 of routed cells, 67.7%, and the
die is one 2.16 um step lower (run record runs/array_update_1.rst).

Chain hold budget
~~~~~~~~~~~~~~~~~

The chain hops are short flop-to-flop paths between neighbours. At FF the
hold requirement is the neighbour skew at the tile ``clk`` pins (at most
15 ps), the flop's hold time, 8 ps of uncertainty and 5% of the clock path
that the two ends do not share, on both sides. Tiles 7 and 8 share no trunk
segment, so about 150 ps of each clock path is unshared and the requirement
is about 41 ps, against about 30 ps of derated clock-to-Q. The chain
registers sit on one tile clock branch, and each chain input gets about one
delay cell, roughly 1% of the tile's cell area. Flat timing of the whole
array decides.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the centre of the north edge. The top's tree is a balanced
binary trunk along the north strip with one tap on each tile's ``clk`` pin,
balanced against the tile's insertion delay from its timing views, plus
taps for the top's own registers.

Power grid
~~~~~~~~~~

Tiles use M1 to M6: M1 rails, M5 and M6 straps, and supply pins on M6. The
top adds M7 straps over everything and an M8/M9 mesh. Sign-off feeds the M9
mesh from a bump model, an assumption stated for chip integration in the
integration notes. The static drop limit is split between the tile and the
top, because the drops of the two levels add.

Tile budgets
~~~~~~~~~~~~

The tile is timed alone, so its constraints carry the share of each boundary
path that lies inside it. Like the top's port budgets, every tile budget counts
from the mean clock arrival at the tile's own registers. A chain hop is the
chain register of tile *k*, its east pin, the 2 um channel wire and the west
pin of tile *k* + 1, which feeds that tile's chain register through one delay
cell (and, on the LLR chain, the insert mux). Tile *k* guarantees that its east
pins settle within the period less the uncertainty less the output delay, and
tile *k* + 1 meets setup for data that arrive as late as its input delay. The
flat hop applies the 22 ps uncertainty once and loses the 15 ps of neighbour
skew and the 15 ps of derate on the unshared trunk that the chain hold budget
above counts. The two budgets must therefore add up to at least

``952 - 22 + 2 (channel) + 15 + 15 = 962 ps``

and we give 400 ps to the input and 570 ps to the output, which leaves 8 ps
spare. Inside the tile that is 360 ps from the clock edge to an east pin and
530 ps from a west pin to the register's setup, so the delay cells on the
chain inputs have room.

Hold works the same way in the other direction. A chain output may change no
sooner than 20 ps after the tile's mean clock arrival, which the chain
register's clock-to-Q alone covers. Skew and derate can move that 30 ps
earlier at the neighbour, so each tile must meet hold for chain data that
change 10 ps before its mean clock arrival. With the 8 ps uncertainty and
the flop's hold time this is the 41 ps of the chain hold budget, met by the
clock-to-Q of the west tile and one delay cell.

``rst`` and the update bus come from registers in the north strip. Their input
delay of 620 ps leaves the tile 310 ps from a north pin to its first register,
which sits at the north edge. The top keeps 485 ps for clock-to-Q, the
buffered north wires and their fan-out to all 16 tiles, once the 120 ps of
skew across the array and 15 ps of derate on the unshared trunk are taken off
(``952 - 22 = 310 + 120 + 15 + 485``). Their minimum delay is 0, so the top
must not deliver them before the tile's mean clock arrival, which its
repeaters and, where needed, hold buffers ensure. ``tile_id`` is tied at the
top and never switches. It takes the north budget so that the tag compare
stays timed without an exception.

The chains shift at 5.0 ns. A tile's scan outputs leave through lock-up
latches that open on the falling edge, so the hop to the next tile is half a
period long. The output delay of 1.5 ns gives the east tile 1.0 ns after the
falling edge to reach its pin, and the input delay of 3.51 ns (the falling edge
plus 1.01 ns) gives the west tile 1.49 ns to its first scan flop. The two add
up to the 5010 ps of a hop in shift mode, given below. The latch holds the
data through the next rising edge, so hold at the neighbour has half a
period of margin. Tile 0 takes ``scan_in`` straight from the top port, so the
minimum input delay is 0. In functional mode the chains carry no data, but
the hop from the falling edge to the next rising edge is still timed. An
output delay of 250 ps gives the latch of tile *k* until the falling edge plus
204 ps to reach its pin, and an input delay of 712 ps has tile *k* + 1 meet
setup for data that arrive at the falling edge plus 236 ps. The two add up to
the 962 ps of a chain hop, as the sample and LLR budgets do. The sample and
LLR chain budgets in shift mode keep about the functional shares of the
period, and their sum again covers the hop
(``5000 - 22 + 2 + 15 + 15 = 5010 ps``).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - far end
     - func min / max (ps)
     - shift min / max (ps)
   * - ``smp_in_*``, ``llr_in_*`` (input)
     - west
     - chain register of tile *k* - 1, or the west port stage
     - -10 / 400
     - -10 / 2100
   * - ``smp_out_*``, ``llr_out_*`` (output)
     - east
     - chain register of tile *k* + 1, or the east port stage
     - -20 / 570
     - -20 / 2950
   * - ``rst``, ``level_write``, ``level_index``, ``level_value``,
       ``tile_id`` (input)
     - north
     - reset and update-bus registers in the north strip, tie cells
     - 0 / 620
     - 0 / 3250
   * - ``scan_in`` (input)
     - west
     - lock-up latch of tile *k* - 1, or the top's ``scan_in``
     - 0 / 712
     - 0 / 3510
   * - ``scan_out`` (output)
     - east
     - first scan flop of tile *k* + 1, or the top's ``scan_out``
     - 0 / 250
     - 0 / 1500

At the two ends of the row the west port stage and the east port stage sit in
line with the tile pins, so the same budgets hold between them and tiles 0
and 15.

RTL freeze
----------

The RTL was frozen at commit 354335b, with the tile at 30.348 x 188.460 um
and the die at 542.16 x 196.56 um, in which the top's own regions filled to
55% against 66%. That miss of the floorplan check is the reason for the one
change since, the level-table update bus (commit d1e61fa), which was reviewed
separately (doc/design_review.rst, rows 12 to 18). The tile keeps its frozen
outline, and the die is now 542.16 x 194.40 um. A later change to the RTL
needs a reason from a report, a review or a failing test.

Release 1.1 changes only the rounding of the halved LLR difference (see LLRs)
and is made as an ECO on the layout of release 1.0. Its change to
``sod_llr_unit``, the model and the model's tests is kept in
``eco/llr_rounding.patch``, which the build applies to a copy of the tree, so
``rtl/`` and the committed cases stay at release 1.0. The cases of release
1.1 are generated in that copy. Ports, pins, latency, throughput, the register
map and the histogram's logic are unchanged.

Release 1.2 changes no RTL. Its 1.2 GHz grade builds release 1.1's patched
copy again against its own constraints (see The 1.2 GHz grade).

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is release 1.1 implemented again with ``clk`` at 0.833 ns
(1.2 GHz) at SS, 0.63 V, 100 C. Its levels, ``sod_tile_1200`` and
``sod_array_1200``, build the RTL of release 1.1 (``rtl/`` with
``eco/llr_rounding.patch``) and keep its ports, pins, tile outline of
30.348 x 188.460 um, die of 542.16 x 194.40 um, latency of 66 cycles and 32
symbols per cycle. ``cfg_clk`` stays at 4.0 ns, scan shift keeps the released
mode at 5.0 ns, and the other implementation targets hold as given above.
The latency is fixed, so no pipeline stage can be added, and every path class
must close by synthesis at the new period, cell sizing, threshold voltage and
the clock tree.

Two bars of the sign-off command scale with the period. Throughput is
32 / 0.833 = 38.42 GBd, against the goal of 38.4 GBd. The clocks check holds
the registers on port paths within 5% of the period of their mean arrival,
41.6 ps at 0.833 ns. The top measured 39.9 ps of 47.6 in an earlier sign-off
(runs/signoff_final_1.rst), and release 1.1's top measures 43.6 ps at SS, set
by the lock-up latch at the end of its ``clk`` chain (runs/plan_1200_1.rst).
So the port stages and the tile's chain registers stay balanced to the mean,
and useful skew is kept off them.

Path classes at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.1 at 0.833 ns at SS with the released budgets, once as the
routed tile alone and once as the whole array, flat, with the tile's
parasitics in all 16 slots (runs/plan_1200_1.rst). In the tile 655 ends fail,
all of them in the classes below. The last column gives how much earlier the
capture clock arrives than the launch clock on the class's worst path, less
the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - tile class (start to end)
     - worst slack (ps)
     - failing ends
     - clock lead (ps)
   * - LLR minimum tree (``u_llr.sum`` to ``u_llr.minimum_q``)
     - -83.6
     - 72
     - 28.8
   * - chain heads (``scan_in`` to the first scan flops, input delay 712 ps)
     - -79.2
     - 16
     -
   * - LLR rounding and reorder (``u_llr.minimum_q`` to the reorder pairs)
     - -70.0
     - 226
     - 49.2
   * - engine control (``post_valid`` to the backward state, ``pre_valid`` to
       the forward state)
     - -63.3, -56.8
     - 32, 24
     - 32.7, 27.2
   * - compare-select loops (``step_first`` to the state of the backward
       warm-up, forward, forward warm-up and backward units)
     - -57.0, -51.9, -51.4, -38.1
     - 64, 40, 56, 24
     - 19.5, 25.6, 24.4, 19.9
   * - store read into the LLR sums (``store_read_index`` to ``u_llr.sum``)
     - -55.3
     - 87
     - 25.5
   * - backward start (backward warm-up state to the backward state)
     - -36.2
     - 8
     - 31.4
   * - update bus (``level_write`` to its clock gate's enable, input delay
       620 ps)
     - -26.7
     - 1
     -
   * - branch-metric inputs (``u_control.bd_sample`` and ``bw_sample``)
     - -22.5, -1.1
     - 4, 1
     - 20.2, 24.6
   * - lock-up latches to ``scan_out`` (output delay 250 ps)
     - +33.1
     - 0
     -
   * - LLR and sample chain pins, east (570 ps) and west (400 ps)
     - +51.8, +127.5
     - 0
     -

The logic classes need their whole deficit back, up to 84 ps, inside one
cycle. The LLR minimum tree has 25 logic levels, 744 ps from the output of a
sum register to the input of a minimum register. The rounding and reorder
logic is the ECO's change, which was placed into release 1.0's routed tile
without moving its neighbours, and the grade places it with the rest for the
first time. Each compare-select loop is a one-cycle recursion whose start
value the engine control selects, and the store read has no register ahead of
it (see Forward-metric store), so none of these paths can be cut. On every
worst path the capture clock arrives 32 to 62 ps before the launch clock, and
the reconvergence credit returns only 13 to 25 ps of that. A tile tree
balanced over the engines' registers can therefore win back the clock lead of
the table, and synthesis, sizing and SLVT must give the rest. The most falls
on the minimum tree, 55 ps or about 7% of its logic delay.

The two budget classes close with the grade's budgets below. With them
release 1.1's tile meets the chain heads by 32.8 ps and the update bus by
43.3 ps at 0.833 ns, and its chain pins and lock-up latches keep at least
40.1 ps.

In the first trial of the grade (``build/sod_tile_1200`` and
``build/sod_array_1200``, the flow's own figures, not sign-off's), synthesis
at 0.833 ns gave the tile 21,090 cells and 2,877.5 um2 (release 1.1 20,741
cells and 2,855.6 um2). The tile met setup by 51.3 ps after placement and,
routed and extracted, by 28.4 ps at SS with hold met by 4.8 ps at FF. Its
worst path is still in the LLR minimum tree, now with a clock lead of 18.9 ps.
The top went from -21.5 ps after placement to +52.2 ps of setup and +5.9 ps
of hold once routed.

Flat timing sees the real paths between the levels, with the array's skew and
derates. Hold does not depend on the period, except behind the lock-up
latches, and meets everywhere at FF. Port budgets in this run are the
released ones.

.. list-table::
   :header-rows: 1

   * - array class
     - setup at SS (ps)
     - failing ends
     - hold at FF (ps)
   * - histogram, decode to count
     - -23.9
     - 29 of 4,200
     - +7.2
   * - top ``clk`` chain, lock-up latch to ``scan_out[16]`` (200 ps)
     - -18.7
     - 1
     - +424.1
   * - tile 15's lock-up latches to ``scan_out`` (200 ps)
     - +7.3
     - 0
     - +426.5
   * - update bus, north strip to the tiles
     - +84.4
     - 0
     - +68.0
   * - east port stage, registers to ``out_*`` (420 ps)
     - +103.7
     - 0
     - +2.7
   * - reset, north strip to the tiles' ``rst``
     - +104.4
     - 0
     - +87.0
   * - scan hops between the tiles
     - +109.8
     - 0
     - +445.6
   * - ``scan_in`` to tile 0's chain heads (476 ps)
     - +114.2
     - 0
     - +12.3
   * - top ``clk`` chain, ``scan_in[16]`` to its first flop (476 ps)
     - +146.9
     - 0
     - +6.6
   * - west port stage, ``in_*`` to its registers (380 ps)
     - +235.7
     - 0
     - +4.4
   * - east port stage, tile 15 to its registers
     - +316.8
     - 0
     - +19.8
   * - command crossing into ``clk``, bounds of one period
     - +359.6
     - 0
     - no hold check
   * - west port stage, its registers to tile 0
     - +381.2
     - 0
     - +64.3
   * - LLR and sample hops between the tiles
     - +417.4, +422.6
     - 0
     - +59.3, +60.9
   * - register port, ``reg_*`` in and out (2.0 ns)
     - +650.0, +1,662.0
     - 0
     - +23.5, +13.9
   * - ``rst_n`` to its synchronizers, bound of one period
     - +724.5
     - 0
     - no hold check
   * - crossings into ``cfg_clk``, bounds of 4.0 ns
     - +3,483.3
     - 0
     - no hold check

The chain hops meet by more than 400 ps and the scan hops by 109.8 ps, so
the hop budgets below decide how a hop is split between two tiles, not
whether it meets. Two classes of the top fail. The histogram's stage from the
decode to the count misses by 23.9 ps, which synthesis at 0.833 ns must take
up. The top's ``clk`` chain ends in a lock-up latch clocked from a late branch
of the east tap. It misses its ``scan_out`` budget by 18.7 ps at the
released 200 ps and by 8.7 ps at the grade's 190 ps, and it is the register
that sets the top's 43.6 ps of port spread. The grade's top must clock it
from a branch near the mean arrival.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's budgets follow the rules of Tile budgets with a period of
833 ps. A chain hop must be covered by

``833 - 22 + 2 (channel) + 15 + 15 = 843 ps``

and we give 350 ps to the input and 500 ps to the output, 850 ps in all, which
leaves 7 ps spare. Inside the tile that is 311 ps from the clock edge to an
east pin and 461 ps from a west pin to the register's setup. On release 1.1's
layout at 0.833 ns the east pins settle at most 208 ps and the west pins 260
ps after their tile's mean clock arrival, so both shares keep 90 ps or more of
room. The minimum delays of -10 and -20 ps count only clock-to-Q, skew and
derate, and they stay.

``rst``, the update bus and ``tile_id`` have an input delay of 550 ps, which
leaves the tile 261 ps from a north pin to its first register. The top keeps
``833 - 22 - 261 - 120 - 15 = 415 ps`` for clock-to-Q, the buffered north
wires and their fan-out to the 16 tiles, against 485 ps in the release.
Release 1.1's top is slower than that. Its update bus takes 480 ps from the
bus register's clock to tile 0's pin and arrives 580 ps after the mean clock
arrival of tiles 0 and 15, and ``rst`` arrives 561 ps after tile 0's. The
grade's top must therefore deliver the north signals about 30 ps sooner, by
faster north wires or an earlier clock at the strip's registers. The flat
path still meets by 84.4 ps, because the tile's own part of it is well under
its 261 ps.

In functional mode the chains carry no data, but the hops behind the lock-up
latches, which open on the falling edge at 416.5 ps, are still timed. Their
budgets are the project's own, since the requirements give none for the scan
ports in this mode. An output delay of 243 ps gives the latch of tile *k*
until the falling edge plus 151.5 ps to reach its pin
(``833 - 22 - 243 = 416.5 + 151.5``). An input delay of 600 ps, the falling
edge plus 183.5 ps, leaves tile *k* + 1 211 ps from its pin to setup at the
first scan flop. The two add up to the 843 ps of a hop. The released input
delay of 712 ps would leave only 99 ps inside the tile, too little for the
chain heads, which hold the delay cells of the chain hold budget.

At the top the ``scan_in`` ports of the ``clk`` chains have an input delay of
416 ps, data that arrive at the falling edge, so the top keeps
``600 - 416 = 184 ps`` from a port to tile 0's pin. Their ``scan_out`` ports
have an output delay of 190 ps. A port must then settle by
``833 - 22 - 190 = 621 ps``, the falling edge plus 204.5 ps, and tile 15's
pin settles by the falling edge plus 151.5 ps, which leaves the top 53 ps
from tile 15's pin to the port. The top's own ``clk`` chain has the same
budgets, and the ``cfg_clk`` chain keeps its released ones.

The top's other ports keep the budgets of the requirements (``in_*`` 380 ps,
``out_*`` 420 ps, ``reg_*`` 2.0 ns on ``cfg_clk``, which stays asynchronous
at 4.0 ns). They leave the top 431 ps from an ``in_*`` port to the west port
registers and 391 ps from the east port registers' clock to an ``out_*``
port. The bounds on ``rst_n`` and on the command crossing into ``clk`` are one
``clk`` period, 833 ps, and those into ``cfg_clk`` stay at 4.0 ns. Shift mode
keeps the released budgets of both levels.

.. list-table::
   :header-rows: 1

   * - pins of the tile
     - far end
     - func min / max (ps)
     - release (ps)
   * - ``smp_in_*``, ``llr_in_*`` (input)
     - chain register of tile *k* - 1, or the west port stage
     - -10 / 350
     - -10 / 400
   * - ``smp_out_*``, ``llr_out_*`` (output)
     - chain register of tile *k* + 1, or the east port stage
     - -20 / 500
     - -20 / 570
   * - ``rst``, ``level_write``, ``level_index``, ``level_value``,
       ``tile_id`` (input)
     - reset and update-bus registers in the north strip, tie cells
     - 0 / 550
     - 0 / 620
   * - ``scan_in`` (input)
     - lock-up latch of tile *k* - 1, or the top's ``scan_in``
     - 0 / 600
     - 0 / 712
   * - ``scan_out`` (output)
     - first scan flop of tile *k* + 1, or the top's ``scan_out``
     - 0 / 243
     - 0 / 250

.. list-table::
   :header-rows: 1

   * - ports of the top
     - clock
     - func min / max
     - release
   * - ``in_*`` (input)
     - ``clk``
     - 0 / 380 ps
     - the same
   * - ``out_*`` (output)
     - ``clk``
     - 0 / 420 ps
     - the same
   * - ``scan_in[15:0]``, ``scan_in[16]`` (input)
     - ``clk``
     - 0 / 416 ps
     - 0 / 476 ps
   * - ``scan_out[15:0]``, ``scan_out[16]`` (output)
     - ``clk``
     - 0 / 190 ps
     - 0 / 200 ps
   * - ``rst_n``, command crossing into ``clk``
     - ``clk``
     - at most 833 ps
     - at most 952 ps
   * - ``reg_*`` (both ways)
     - ``cfg_clk``
     - 0 / 2.0 ns
     - the same
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``cfg_clk``
     - 0 / 2.0 ns, 0 / 1.0 ns
     - the same
   * - ``cfg_rst_n``, crossings into ``cfg_clk``
     - ``cfg_clk``
     - at most 4.0 ns
     - the same

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT stays the default cell, and SLVT goes only where a class needs it, within
28% of the cells of each level and of the array. Release 1.1 uses SLVT for
5.5% of the tile's cells, 4.8% of the top's and 5.4% of the array's, about
half of it in clock gates and the tree behind them. With the grade's budgets
638 ends of release 1.1's tile fail at 0.833 ns, and their worst paths hold
2,484 cells. The 870 ends that miss a 30 ps margin have 3,162 cells on their
worst paths, 281 of them SLVT already. If every one of them were swapped, the
tile would have ``1,329 - 281 + 3,162 = 4,210`` SLVT cells, 17.3% of its
24,287. The top has far fewer critical cells, so even then the array stays 10
points under the limit. The first trial uses SLVT for 9.0% of the tile's
cells, 9.7% of the top's and 9.1% of the array's.

An SLVT cell of the kit has the footprint of its LVT twin, so a swap costs no
area. It costs leakage, about 36 nW a cell at TT against 1.0 nW for LVT in
release 1.1's tile, and 4,210 SLVT cells would leak about 0.17 mW a tile, 3%
of its power.

Cell growth
~~~~~~~~~~~

The routed tile of release 1.1 fills 66.8% of its 5,484 um2 core, with
3,665 um2 of cells. The floorplan accepts up to 70%, 3,839 um2, so the
outline can take about 174 um2 (3.2 points) more cells in each tile. Vt swaps
draw nothing from it, and only upsizing, buffering and hold cells do. The
first trial's routed tile holds 3,680 um2 (67.1%), 15 um2 of the 174. If the
grade needs more, the outline and the die of the release no longer hold.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The clock plan is the released one (see Clock trunk). The top's trunk runs
along the north strip with one tap on each tile's ``clk`` pin, balanced
against the insertion delay in the timing views of the grade's tile, and each
tile builds its own tree from its north entry. The limits stay at 60 ps
inside a tile and 120 ps across the array, and the budgets above count 15 ps
between neighbours. Release 1.1 measures 43.1 ps inside a tile and 103.2 ps
across the array at SS (runs/release_1_1.rst), with at most 12.1 ps between
neighbouring tiles (runs/tile_boundary_1.rst), so a tree of the released
shape keeps them.

The shorter period adds three rules.

- The registers on port paths stay within 41.6 ps of the mean arrival. In
  the tile these are the chain registers, the north input registers and the
  lock-up latches, which lie within 21.7 ps of the mean in release 1.1
  (runs/plan_1200_1.rst). In the top they are the west and east port
  registers and the lock-up latch of the ``clk`` chain, which must leave the
  late branch that gives it 43.6 ps.
- Useful skew stays off these registers. Inside the engines it would help
  little, because consecutive stages fail together (the LLR sums, minimum and
  reorder), so the tile's tree balances launch against capture instead. The
  first trial's tile spreads its register clocks over 21.7 ps at SS, against
  47.7 ps in release 1.1's tile (the flow's final reports).
- Hold stays as planned, since it does not depend on the period. The
  half-cycle scan hops keep about 416 ps of margin. SLVT speeds short paths
  too, so hold repair grows where cells are swapped, within the 7% limit on
  hold buffers.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.1 draws 5.31 mW in each tile and 89.31 mW in the array at TT on the
workload at 1.05 GHz (runs/signoff_plain_1.rst), and its static IR drop is
0.32% in the tile and 1.54% in the top (see Power in the integration notes).
Leakage is 0.072 mW of each tile and 0.047 mW of the top
(runs/plan_1200_1.rst). The dynamic part scales with the frequency, by
952 / 833 = 1.143. The static drop scales with the current, and so with the
power at the same supply, grid and bump model.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 1.05 GHz
     - 1.2 GHz, frequency alone
     - 1.2 GHz with the first trial's SLVT
   * - power of a tile
     - 5.31 mW
     - 6.06 mW
     - 6.09 mW
   * - power of the array
     - 89.31 mW
     - 101.9 mW
     - 102.4 mW
   * - static IR drop in the tile (limit 1%)
     - 0.32%
     - 0.36%
     - 0.36%
   * - static IR drop in the top (limit 2%)
     - 1.54%
     - 1.76%
     - 1.77%

The top's drop is the bound. It reaches 2% at ``89.31 x 2 / 1.54 = 116 mW``,
so the grade keeps about 14 mW for growth beyond the frequency, such as clock
buffers, upsized cells and leakage. The worst cell of a tile then sees about
2.1% of the supply, within the 3% per rail.

Testbench period
~~~~~~~~~~~~~~~~

The testbench assumes that the edges of ``clk`` and ``cfg_clk`` never meet.
It rounds the high time of ``clk`` to 1 ps, so at 0.833 ns ``clk`` would run
416 ps low and 417 ps high. Since 833 and 4,000 have no common factor, its
edges would then meet those of ``cfg_clk`` four times every 3.332 us, the first
at 317.373 ns. The grade's runs therefore give ``+period_ns=0.832``, 0.12%
faster than the constraints and within the 1% that sign-off allows. At
0.832 ns every ``clk`` edge lies on a multiple of 416 ps and every ``cfg_clk``
edge at 1,373 + 2,000k ps, and gcd(416, 2,000) = 16 does not divide 1,373, so
no edge is shared and the nearest pair is 3 ps apart.

Two runs keep the periods of the released designs. The levelchange run needs
a ``cfg_clk`` edge inside one ``clk`` cycle of the acknowledge, which no
period from 0.800 to 0.909 ns gives, and runs at 0.96 ns. The reset_cfg run
starts a histogram window of 80 words and must read the status over
``cfg_clk`` before the window ends. The testbench stops the run as invalid
at 0.92 ns and faster (from 0.90 ns down because the window ends first), and
it passes from 0.94 ns, so it runs at 0.952 ns.
Both periods share no edge with ``cfg_clk`` (gcd 80 and 4 against 1,373).
``checks/bench_period.py`` repeats this for every run of a design and fails
on a shared edge.

Closure
~~~~~~~

Every class closed by physical design, so the grade needs no retiming and no
second patch. Sign-off reads the grade's tile at +45.4 ps of setup at SS and
+3.8 ps of hold at FF and the top at +48.3 and +6.5 ps. Flat timing of the
whole array times the paths from the top into each of the 16 tiles, the 15
hops and tile 15 into the top, in both modes. It meets with +21.6 ps of
setup and +14.3 ps of hold, and the north paths into tiles 1 to 15 with
+168.1 and +53.9 ps. The runs that decided the grade and its classes before
and after are in runs/grade_1200_1.rst, and the top's present layout in
runs/flat_north_1.rst.
