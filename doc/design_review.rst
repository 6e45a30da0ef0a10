Design review
=============

Before design work, the planned design was reviewed with only the requirements
and the plan at hand, by working concrete cases through it. Each row below is a
case that broke the planned design, with its severity, the fix or the reason
for none, and the test or run that covers it. Rows 1 to 7 came from the first
review and row 8, the lane-segment case, from a second reading. Rows 9 and 10
were found while the specification was written, and row 11 in the first full
sign-off run of the array. Rows 12 to 18 come from the review of the
level-table update bus, which replaced the 96-bit broadcast after the RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Full rate, one tile, words *n* and *n* + 16. With a turnaround cycle
       before the backward pass, word *n* + 16 writes each store address one
       cycle before word *n* reads it, so every alpha read returns the next
       word's metric.
     - high
     - No turnaround. The backward pass reads address 15 in the cycle after
       alpha[15] is written, each address is read in the cycle in which the
       next word writes it, and the direction alternates per word. The
       latency is 66 cycles.
     - Bench run ``+test=workload`` (one word per cycle, so every tile runs
       at 16-cycle spacing) against the model bit for bit, and the store
       assertion that no address is written before it has been read
       (``sod_metric_store``).
   * - 2
     - ``ENGINES`` = 1 gives about 82 cycles and 16.8 GBd against 72 cycles
       and 33.6 GBd, and with one store direction half 1 overwrote alpha 0-7
       of half 0.
     - medium
     - ``ENGINES`` = 1 is stated to miss both limits and serves only the
       first cell count. The store direction alternates per sub-block.
     - Cell counts at both values in runs/synth_counts.rst. The planned
       build is 2, so no pending row is needed.
   * - 3
     - Top regions of 530 x 12 um plus 6 um and 10 um columns give about
       9,000 um2 for about 4,300 um2 of top cells, so the top sits near 47%
       against 66%.
     - medium
     - Strip of about 10 um and columns of about 2 and 4 um, re-derived from
       the first synthesis.
     - The floorplan check (checks/floorplan_check.py) measures the top's
       utilization over its own regions in CI. The top's cells came out at
       2,630 um2 instead of 4,300, and the strip was sized by the level-table
       broadcast. The update bus of rows 12 to 18 took the strip to 4 rows,
       and the routed top fills 67.7% of its regions
       (runs/array_update_1.rst).
   * - 4
     - Chain hop between tiles 7 and 8 at FF: 5% OCV on about 150 ps of
       unshared clock path on each side adds about 15 ps, so all 583 chain
       bits miss hold by about 10 ps.
     - medium
     - The hold budget includes OCV on the unshared clock path, and each
       chain input gets about one delay cell (about 1% of tile area).
     - Flat timing of the full array (checks/flat_timing.tcl), hold at FF on
       every tile-to-tile path, and the hold-buffer check
       (checks/hold_buffers.py). On the placed layouts with estimated wires
       and ideal clocks the chain hops meet hold with 39.6 ps. Routed, with
       every tile's extracted parasitics, they meet it with 59.3 ps at FF in
       both modes (runs/tile_boundary_1.rst).
   * - 5
     - A commit raises the request and ``rst_n`` falls before the
       acknowledge returns. The cfg_clk side still holds the request, so the
       table is loaded again after reset while the status says default. A
       commit written while clk is in reset was accepted.
     - high
     - The cfg_clk side sees a synchronized copy of the clk reset, a commit
       is acknowledged only after the crossing's acknowledge returns, and
       every landed commit clears the default flag.
     - Bench run ``+test=reset_min`` sweeps ``rst_n`` over every clk cycle
       of a commit handshake (60 offsets), and ``+test=registers`` writes a
       commit while clk is in reset.
   * - 6
     - A window is done and ``rst_n`` falls. The bins clear two cycles later
       while the cfg_clk copy of done is still set, so a bin read can return
       a torn or metastable value.
     - medium
     - The bins have no reset and are cleared only by a window start. The
       read qualifier lives in cfg_clk, is cleared by the start write and set
       by that window's done. A clk reset ends a running window and leaves a
       finished one readable.
     - Bench run ``+test=reset_min`` sweeps ``rst_n`` over 39 offsets of a
       window's done crossing, each followed by bin reads.
   * - 7
     - Word A, 9 idle cycles, word B. The planned design marked B as a
       segment start and dropped A's tail, although the tile still held it.
     - low
     - The forward side always uses the previous valid word's tail since
       reset. Only the backward side has the 9-cycle window for the next
       head.
     - Bench run ``+test=gaps`` (0 to 20 idle cycles, with 8 and 9 several
       times) against the model.
   * - 8
     - One instance takes a quarter of a 106.25 GBd lane. If the equalizer
       deals words in turn, instance 0 gets lane words 0, 4, 8, and the
       overlaps of word 4 come from words 0 and 8 instead of 3 and 5, so LLRs
       near both ends of every word are wrong. The model and bench used one
       continuous stream, so they passed.
     - high
     - The interface requires contiguous segments of lane words with one
       guard word at each end whose LLRs are discarded. Eight useful words
       in ten need 33.2 GBd, within the instance's 33.6 GBd.
     - Case ``segments``: the generator asserts that every non-guard word
       equals its LLRs in the continuous lane and that a guard word does
       not; bench run ``+test=segments`` checks the design against it.
   * - 9
     - After ``cfg_rst_n``, the cfg_clk side's acknowledge synchronizer can
       still show the acknowledge of a command from before the reset. A new
       control write in the first cycle after the reset would then complete
       at once without reaching clk.
     - medium
     - The ``cfg_rst_n`` minimum of 12 ns outlasts the clk side's drop of its
       acknowledge and the synchronizer's flush, and the port waits for the
       acknowledge to be low before it raises a new request.
     - Bench run ``+test=reset_cfg``: ``cfg_rst_n`` 1 to 3 cycles into a
       commit handshake, then a commit in the first cycle after it.
   * - 10
     - A word sampled in the first cycles after ``rst_n`` rises enters the
       port stage while the tiles are still in reset, and is lost.
     - medium
     - The top's clk logic uses a reset copy of the same depth as the tiles'
       own, so the whole domain leaves reset on one edge, the 5th after
       ``rst_n`` rises.
     - Bench runs ``+test=reset_clk`` and ``+test=reset_min`` send a word at
       the 5th clk edge after the reset and check that it is decoded as the
       first word.
   * - 11
     - The array powers up with both resets released. The reset
       synchronizers' random state gives the tiles a reset pulse of one to
       three cycles, and the metric store's assertion, which started at any
       reset, saw a word written twice (gate-level run ``reset_min`` from
       random start 1).
     - low
     - Nothing is specified before the first reset of at least 12 ns, so the
       design is unchanged. The store, slot and reorder assertions start
       after four cycles of reset, which every reset from ``rst_n`` gives.
     - Sign-off's gate-level runs of the bench from three random starts and
       from all ones, on both netlists; ``+test=reset_min`` starts with no
       reset.
   * - 12
     - ``cfg_rst_n`` of minimum length while a commit's update is still
       being sent drops the request. The next control write can then reach
       the clk side before the old update ends, and if the acknowledge rose
       at the end of the update whatever the request, that late acknowledge
       would complete the next write before its own update.
     - high
     - The clk side raises its acknowledge only while its synchronized
       request is high, so a dropped request gets none. A commit that fires
       during an update restarts it at entry 0, and every acknowledge waits
       until the update is idle.
     - Bench run ``+test=reset_cfg``: ``cfg_rst_n`` at 12 ns started in each
       cycle across a commit and its update, then a commit or a window start
       as the first access; words after that write's ``reg_ack`` are checked
       on its table. Every run also checks that the ``reg_ack`` of each commit
       away from a reset rises on the ``cfg_clk`` edge that an acknowledge in
       cycle *c* + 19 gives (run record runs/bench_review_1.rst).
   * - 13
     - A ``clk`` reset in mid-update, or just before ``reg_ack``, is followed
       by the commit again, so the first words after the reset see the
       default or a mixed table. The planned design had the first word after
       a reset always see the default.
     - medium
     - The specification and interface now say that when a commit is
       carried out after the reset, words sampled before the 24th ``clk``
       edge after ``rst_n`` rises are unspecified, and later ones use the
       committed table.
     - Bench run ``+test=reset_min``: ``rst_n`` at its minimum length
       started in each cycle across the update and around ``reg_ack``, with
       the words from the 24th edge checked on the table that the port rule
       gives.
   * - 14
     - A commit and a window start in one write with a window of one word:
       the window's done reaches the register port about three ``cfg_clk``
       cycles before the longer acknowledge. If the start cleared
       ``WINDOW_DONE`` on completion, that done would be lost.
     - medium
     - None needed in the design. The done is a level until the next start,
       and the port takes it after the acknowledge, as the specification
       states.
     - Bench run ``+test=histogram``: commit and start in one write with
       windows of 1, 2, 8 and 16 words under traffic.
   * - 15
     - The north budget of 620 ps input delay and 500 ps for the top left no
       room for the 5% derate on about 150 ps of unshared trunk between the
       bus register and tiles 0 and 15.
     - medium
     - The top's share is 485 ps, with 15 ps of derate written into the sum.
     - Sign-off's setup check of the top with the tiles' views, and flat
       timing of the array with every tile's parasitics (``make checks``),
       which times the paths from the top into each of the 16 tiles, setup
       at SS and hold at FF in both modes. On release 1.0's layout the
       north paths into tiles 1 to 15 meet with +191.7 ps of setup and
       +60.7 ps of hold (runs/flat_north_1.rst).
   * - 16
     - The floorplan still sized the strip for the 96-bit broadcast.
     - medium
     - The strip's least height is four rows, and the level table and its
       bus registers sit in a region at the middle of the strip.
     - The floorplan check in ``make checks`` and run record
       runs/array_update_1.rst.
   * - 17
     - Reset and load can meet in the tile's copy in the first reset cycle.
     - low
     - Reset wins, and the tile's ``rst`` also clears the bus valid.
     - Bench run ``+test=reset_min`` (reset in each cycle of the update).
   * - 18
     - ``DEFAULT_TABLE`` had no defined clear point in the update.
     - low
     - It clears once the last entry is on the bus, in cycle *c* + 18.
     - Bench runs ``+test=registers`` and ``+test=reset_min`` read it after
       each commit.
