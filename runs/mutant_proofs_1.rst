Proofs of the surviving mutants
===============================

The array's sign-off mutant check left four mutants that the testbench does
not kill. We decided each of them by a sequential proof at the smallest level
that holds the argument: the mutated module against the original, side by
side on the same inputs, with the inputs held to what the rest of the array
can drive. All four proofs pass, so none of these mutants can change an
output of the array under the inputs that the specification allows. Mutant
106 holds only by the clock ratio, with 0.76 ns of margin.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - bench
     - proof
     - depth, solver
     - time
   * - 3
     - ``sod_histogram.sv:78``: ``rst`` no longer clears the six stage
       valid and last flags (``if (rst || start_fire)`` becomes
       ``if (start_fire)``)
     - survived
     - pass
     - 2 cycles, Yices
     - 159 s
   * - 10
     - ``sod_engine.sv:160``: ``forward_tail`` resets to 1
     - survived
     - pass
     - 6 cycles, Z3
     - 8 s
   * - 106
     - ``sod_command_crossing.sv:67``: ``!clk_reset_seen_q`` inverted in the
       condition that sets ``acknowledge_void_q``
     - survived
     - pass
     - 40 clock edges, Z3
     - 91 s
   * - 108
     - engine 1's ``llr_valid`` held at 1; the net drives only the 16 write
       enables of positions 16 to 31 in ``sod_reorder``
     - survived
     - pass
     - 4 cycles, Z3
     - 2 s

Method
------

Each wrapper ``checks/mutant_proofs/mutant_N.sv`` instantiates the original
module and a copy that ``mutate.py`` makes from ``rtl/`` into
``build/mutant_proofs/rtl/``, drives both from the same free inputs and
asserts that every output agrees in every cycle. Registers with a reset start
in a reset of at least 12 cycles, and registers without one start with the
same arbitrary value in both copies. Helper assertions state how the two
copies' registers relate (equal, or different only in named cases), so a
short induction depth is enough, and they are proved along with the outputs.
SymbiYosys proves each wrapper by k-induction with ``smtbmc``, base case and
induction step at the depth in the table.

Every clock gate is read as the kit cell's latch and AND, and
``formalff -declockgate`` turns it into an enable of its flops, so a solver
step is one clk cycle. Mutant 106 needs both clocks. There each solver step
moves one of them, and between two edges of cfg_clk, rising or falling, clk
makes 4 or 5 edges, which covers 0.952 ns against 4.0 ns in every phase. An
input that the synchronizers sample may change at any step, so a near
coincidence of edges is taken both ways, as metastability resolves it.

The solver is chosen per wrapper. Yices took 27 minutes on mutant 108 at
depth 8 and had not finished mutant 10 after 28 minutes, where Z3 needs
seconds. On mutant 3 the two are the other way round: Yices proves it in
under 3 minutes, and Z3 had not finished when it did.

Mutant 3
--------

At its own ports the mutant differs. Words that are in the histogram pipeline
when a clk reset starts run on for up to three reset cycles and reach the
bins, which have no reset. The task ``strict``, which compares
``bin_counts`` in every cycle, fails at step 2 (the words in the pipeline at
power-up), and the equivalence tool reports the same. The array does not show
it, because a bin read returns 0 until the register port's ``bin_ready_q`` is
set, and a start clears the bins one cycle after it fires, before any word
can reach them. The proof compares ``window_running`` and ``window_done`` in
every cycle and ``bin_counts`` in every cycle where ``window_done`` is 1
after a start.

.. list-table::
   :header-rows: 1

   * - constraint
     - why the array guarantees it
   * - ``rst`` is high for at least 12 cycles
     - ``clk_rst`` is ``rst_n`` through the two-stage synchronizer and two
       more flops, and ``rst_n`` is low for at least 12 ns
   * - no ``start_fire`` while ``rst`` is high
     - ``command_fire`` contains ``!clk_rst``, the same net as the
       histogram's ``rst``
   * - ``word_valid`` and ``word_llr`` from the real ``sod_east_port``, fed
       by free registers
     - it is the histogram's only source, on the same reset
   * - bins compared only while ``window_done`` is 1 after a start
     - ``bin_ready_q`` is cleared by ``cfg_rst`` and by every launch or
       relaunch with ``WINDOW_START``, and set only after that start's
       acknowledge and the synchronized ``window_done``. ``window_done``
       falls only at ``start_fire``, which needs such a launch first

The last row crosses the two clocks and is argued from the RTL, not proved.
The reset length matters: the task ``short_reset`` with a 3-cycle reset
finds ``window_done`` set by the mutant alone at step 5. By the depth of the
pipeline the mutant needs a reset of at least 4 cycles, and the array gives
12.

Mutant 10
---------

In the reset and in the first cycle after it the mutant writes
``forward_current`` into store address 0, and then its write index stands at
1 where the original's is 0. The next ``fd_first`` sets both indexes to 0,
and the first forward step writes address 0 again before any backward step
reads it. The ``cover`` task reaches both differences at steps 12 and 13.

.. list-table::
   :header-rows: 1

   * - constraint
     - why the array guarantees it
   * - engine ports from registers that ``rst`` clears, samples and levels
       free
     - the select registers of ``sod_engine_control`` and the tile's level
       copy; both take the tile's ``rst_q``
   * - after a reset the first ``fd_valid`` comes with ``fd_first``
     - ``fd_valid_next`` comes from a token at ``fw[11]``, which also sets
       ``fd_first_next``, or in ``fd[0..13]`` behind it; ``rst`` clears every
       token
   * - no ``bd_valid`` until two cycles after the first ``fd_first`` since
       the reset
     - a word's ``bd_first`` follows its ``fd_first`` by 16 cycles, and
       ``rst`` clears every token

Mutant 106
----------

The original voids the acknowledge in the first cfg_clk cycle in which the
clk reset shows, if a command is pending. The mutant voids it in every later
cycle of the reset instead and clears the void only once the reset no longer
shows and the acknowledge synchronizer reads 0. The proof holds because that
synchronizer always reads 0 at that point: the acknowledge of the command
carried out again rises at the 6th clk edge after ``rst_n`` rises (4.76 ns at
the earliest), and the flop that decides samples it at most one cfg_clk
period (4.0 ns) after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - constraint
     - why the array guarantees it
   * - ``sod_reset_sync``, ``sod_reg_port`` and ``sod_level_table`` as in
       the array, driven by the original crossing
     - they are the crossing's only neighbours; driving them from one copy is
       sound while the two copies agree, which is what is proved
   * - 4 or 5 clk edges between two cfg_clk edges
     - 2.0 ns over 0.476 ns is 4.2
   * - ``rst_n`` and ``cfg_rst_n`` low for at least 25 clk edges, both low at
       power-up, and the proof starts from the reset state of both domains
     - 12 ns is 25.2 clk half periods
   * - ``reg_req`` four-phase, fields held until ``reg_ack``, no request
       until ``reg_ack`` is 0, anything during a cfg_clk reset
     - the interface's register port protocol

The task ``slow_cfg`` allows 6 clk edges between cfg_clk edges (a cfg_clk
period up to 5.7 ns) and finds the outputs apart at step 94: a control write
is launched while the clk reset shows, the repeated command's acknowledge is
back before the cfg_clk side sees the reset end, and the mutant never
completes the write while the original does. A testbench can therefore kill
this mutant only with cfg_clk slower than 5 clk periods, for example 5.0 ns
against 0.952 ns, which the specification does not allow outside scan shift.

Mutant 108
----------

The mutant rewrites the position of engine 1's latest LLR with the same
value in every cycle. After a reset it also writes the LLR unit's stale
output into one position, which the ``cover`` task reaches at step 12.

.. list-table::
   :header-rows: 1

   * - constraint
     - why the array guarantees it
   * - engine 1 through its real ``sod_llr_unit`` with free inputs, engine 0
       and the west LLR chain free, ``llr_half`` at 2'b10
     - ``llr_position`` and ``llr_value`` then change only with
       ``llr_valid``, or in the first cycle of a reset; ``ENGINES`` is 2
   * - ``insert`` only once engine 1 has written all 16 positions since the
       reset
     - ``insert`` follows the last backward token of a word, whose 16 LLRs
       are in the buffer by edge c + 47 when the insert samples it at c + 48;
       ``rst`` clears the tokens and the insert pipe

Equivalence tool
----------------

The equivalence tool, run by ``tools/mutant_equiv.sh`` on each original
module against a synthesized copy of its mutant with every register kept and
``scan_en`` held at 0, found all four different. Its inputs are free, so each
trace uses an input sequence that the array never drives. The same job on ``sod_engine`` against its own unmutated copy passes,
so the job itself is sound. With registers paired one for one it found
mutant 10 different too, and it left the unmutated copy undecided because
some register names do not pair.

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - first difference
   * - 3
     - not equivalent
     - ``bin_counts[129]`` at frame 10, stage valid flops suspected
   * - 10
     - not equivalent
     - ``llr_value[10]`` at frame 40, ``forward_tail`` suspected
   * - 106
     - not equivalent
     - ``command_done`` at frame 14
   * - 108
     - not equivalent
     - ``llr_out_data[207]`` at frame 6

Each run took 2 to 21 s.

Commands and output
-------------------

``run.sh`` makes the mutated copies and runs each proof as the last line
below does for mutant 10. The other tasks of the ``.sby`` files (``strict``,
``short_reset``, ``slow_cfg``, ``cover``, ``observable``) run the same way.
The equivalence attempt takes the original's sources and the copy's::

    checks/mutant_proofs/run.sh
    checks/mutant_proofs/run.sh --self-test
    (cd checks/mutant_proofs && sby -f -d ../../build/mutant_proofs/mutant_10_proof mutant_10.sby proof)
    tools/mutant_equiv.sh build/mutant_proofs/equiv/108 sod_reorder sod_reorder_mutant clk \
      rtl/sod_pkg.sv rtl/sod_clock_gate.sv rtl/sod_reorder.sv -- \
      rtl/sod_pkg.sv rtl/sod_clock_gate.sv build/mutant_proofs/rtl/sod_reorder_mutant.sv

``run.sh`` took 2 min 40 s with two proofs at a time::

    mutant 3: PASS, k-induction at depth 2 in 159 s
    mutant 10: PASS, k-induction at depth 6 in 8 s
    mutant 106: PASS, k-induction at depth 40 in 91 s
    mutant 108: PASS, k-induction at depth 4 in 2 s
    mutant_proofs: 4 passed, 0 failed

Each proof log ends as below (mutant 106 shown)::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The self-test took 56 s. Its two observable changes keep the void of
mutant 106 set until a cfg_clk reset, and let a window start leave the
histogram's stage valids alone (``if (rst || start_fire)`` becomes
``if (rst)`` at the same line as mutant 3). The bounded runs find the outputs
apart: the mutated crossing never completes a control write launched during a
clk reset, and the mutated histogram counts the last word of a window that a
second start should have dropped and raises ``window_done``::

    self-test stale pattern: refused, as expected
    self-test observable change 106: outputs differ at step 98, found in 54 s, as expected
    self-test observable change 3: outputs differ at step 18, found in 48 s, as expected
    self-test: 3 passed, 0 failed

The other survivors
-------------------

The array's draw had three more survivors, and the tile's own draw has four.
The final sign-off run (runs/signoff_final_1.rst) gives the array 26 of 30
and 18 of 20, and the tile 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - array 99
     - ``sod_histogram.sv:221``: the upper half of bin 28 is always cleared
     - caught: the levels case now ends with 1,024 words at -12, whose LLRs
       all have magnitude 28, so bin 28 reaches 65,868 in one window and the
       levels run reads ``BIN[28]`` as 332 with the mutant
   * - array 6
     - ``sod_capture.sv:158``: tile 3's tail flag of slot 1 stuck at 1
     - proved: the flag matters only for a slot loaded before any word has
       passed the tile since reset, and the first word after a reset always
       has tag 0, so only tile 0 ever loads a slot without a previous word.
       ``capture_tail.sby`` (task ``proof``) proves that no tile from 1 to 3
       does so after a reset of four cycles or more, from a random start, by
       PDR in under a second; task ``self_test`` checks tile 0 too and fails
       at step 15, as it must
   * - array 2
     - ``sod_acs.sv:40``: bit 0 of candidate 0 at 0 in a warm-up unit's
       compare of candidates 3 and 2
     - argued: the compare changes only where the two candidates are equal,
       where the select moves to an equal value, or exactly 128 apart. A
       check of all 2^32 candidate sets found differences only at a gap of
       128, and a warm-up run starts from zero metrics with branch metrics of
       at most 63, so its candidates stay within 126. The induction over the
       warm-up loop did not finish in 11 minutes, so this is not a full proof
   * - tile 26
     - ``sod_tile.sv:69``: bit 2 of the registered tile index inverted
     - argued: the mutation is in every tile, so it swaps the words of tiles
       k and k xor 4, and every word has the same latency in every tile.
       Not proved
   * - tile 96
     - ``sod_tile.sv:107``: entry 15 of the level copy loads on every write
       of an update
     - argued: the last write of an update is entry 15, so the copy ends
       right, and only words in flight during the update see the difference,
       which the specification leaves open. Not caught and not proved
   * - tile 107
     - ``sod_llr_unit.sv:123``: ``sum_valid`` of engine 1 stuck at 1
     - not examined; array 108 at the next stage of the same unit was proved
   * - tile 15
     - ``sod_llr_unit.sv:33``: one compare bit of a minimum stuck at 1
     - not examined

The tile's draw had six more survivors while its bench ran the workload
alone: a constant of a warm-up unit's start, the scan lock-up latch, a bit of
the update bus and three load enables of the level copy. With the gaps, ties,
levels, levelchange and reset_min runs added, all six are caught.

Command for the capture proof, from checks/mutant_proofs::

    sby -f -d ../../build/mutant_proofs/capture_tail capture_tail.sby proof
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    sby -f -d ../../build/mutant_proofs/capture_tail_self capture_tail.sby self_test
    DONE (FAIL, rc=2)

Open points
-----------

- The link from ``bin_ready_q`` to ``window_done`` behind mutant 3 is
  argued, not proved.
- The bounded runs of the observable changes beside mutants 10 and 108
  (alpha[15] never stored, and engine 1 never writing the buffer) did not
  reach the depth of their first difference (about 35 and 32 cycles) in runs
  of 6 and 10 minutes, so those two wrappers have no counterexample of their
  own. Put
  in place of the mutant in the ``proof`` task, these changes and the one
  beside mutant 3 end as UNKNOWN (the induction fails on a helper), so the
  wrappers do not pass them.
- The proofs take the clock gates as enables and ``scan_en`` at 0, and they
  do not model metastability beyond either order of near edges.
