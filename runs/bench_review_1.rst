Bench review: commit acknowledge and mutant survivors
=====================================================

The testbench checked only that a commit's ``reg_ack`` came at least 19
``clk`` cycles after its ``reg_req``. The crossing's acknowledge rises in
cycle *c* + 19, where *c* is the cycle in which the commit fires, but the
request alone takes about 21 cycles to reach the ``clk`` side and back, so an
acknowledge that ignored the update still passed. Five mutants of the last
draws also survived the bench: tile 15, 26, 96 and 107, and array 2. This
record gives the new commit check, its fault, and the answer to each
survivor.

Commit acknowledge at the ports
-------------------------------

The acknowledge is a flop inside ``sod_command_crossing`` and has no port.
We first bound checkers into ``sod_command_crossing``, ``sod_level_table``
and ``sod_tile``. They passed every run, but sign-off's design check refuses
them::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 3 places where the bench reaches inside the design:
            tb/sod_commit_schedule.sv:124 bind sod_level_table, ...

So the bench now checks the schedule through ``reg_ack``. The register port
launches the command two ``cfg_clk`` edges after ``reg_req`` rises, or one
edge after the crossing is idle again, which the bench derives from the
previous command's ``reg_ack``. The commit fires in the cycle of the second
``clk`` edge after the launch, the acknowledge rises 19 ``clk`` edges later,
and ``reg_ack`` rises at the third ``cfg_clk`` edge after that. The two clocks
never share an edge, so the bench knows the exact time at which ``reg_ack``
must rise, and it fails on any other. It checks every commit away from a
reset (none within eight ``cfg_clk`` cycles of the request) in every run, 40
commits over seven runs.

An acknowledge one cycle off moves ``reg_ack`` only if a ``cfg_clk`` edge
falls in that cycle. At 0.952 ns the launch edge pins the acknowledge 0.01 to
0.96 ns before a ``cfg_clk`` edge, so an acknowledge one cycle late moves
``reg_ack`` in nearly every commit and one cycle early in none. The
levelchange run therefore runs ``clk`` at 0.96 ns, within 1% of the period,
and ends with eight commits at stepped ``cfg_clk`` phases. It fails unless
some commit would show each direction::

    bench levelchange: commit schedule: 10 commits exact at reg_ack, 1 of them
      would show an acknowledge a cycle early, 9 one a cycle late
    bench reset_min: commit schedule: 17 commits exact at reg_ack, 0 of them
      would show an acknowledge a cycle early, 17 one a cycle late

The fault ``tests/faults/acknowledge_early.patch`` drops the bus register from
``update_busy``, so the acknowledge leaves in cycle *c* + 18 while entry 15 is
still on its way to the tiles. Sign-off's fault check catches it in
levelchange alone, as expected, and so does the bench run by hand on a patched
scratch copy::

    BENCH FAIL levelchange: commit reg_ack rose at 1329.373 ns, an acknowledge
      in clk cycle c + 19 gives 1333.373 ns (c + 18 gives 1329.373, c + 20 gives
      1333.373)

Survivors
---------

Tile 15 (``sod_llr_unit.sv:33``) forces bit 3 of S(0, 0) high in engine 1's
compare of S(0, 0) against S(1, 0) for the MSB-zero minimum. S(0, 0) is the
branch metric alone, since both metrics are normalized to state 0, so the
compare changes where that metric has bit 3 clear and S(1, 0) lies 1 to 7
above it. The cases hit this in 4 of about 5,000 words, none of them checked
in the tile's runs. The ties case now ends with 31 words that step from -27
through 17 to 27 at each position. Right after the step S(1, 0) is 4 above
S(0, 0), and the model with the mutant copied into it gives a different MSB
LLR in each of the 15 words whose step falls in engine 1. The generator
requires the 31 close compares. Caught by ties.

Tile 96 (``sod_tile.sv:107``) loads entry 15 of every copy on each write of an
update, so entry 15 holds entries 0 to 14 in turn and only the last write puts
it right. Only words in flight see it, and those are unspecified while the
table changes. A commit of the table already in use is different: every entry
is rewritten with the value it holds, so all words must stay exact, which
the specification now says. The levelchange run commits table B a second time
under traffic and checks the 53 words in flight on table B. Caught by
levelchange. The case has 140 words on table B instead of 100 so that traffic
outlasts the second commit.

Tile 107 (``sod_llr_unit.sv:123``) holds engine 1's ``sum_valid`` at 1. The
minimum stage then loads in every cycle, from sums that change only with a
valid, and ``llr_valid`` stays at 1 outside a reset, so the reorder buffer
rewrites the latest position with the value it already holds. After a reset
it writes stale values, which every word overwrites before the insert, as for
array 108. ``checks/mutant_proofs/mutant_107.sv`` proves both reorder outputs
equal by k-induction at depth 4 in 22 s. Its self-test puts a change at the
same place (the minimums load on ``valid``) into the proof, which ends
UNKNOWN. A bounded run of that change stopped at depth 18 after 20 minutes,
short of the insert, so it has no counterexample of its own.

Array 2 (``sod_acs.sv:40``) clears bit 0 of candidate 3 in the compare of
candidates 3 and 2 of a backward warm-up's state 3. ``mutant_2.sv`` proves
for one compare-select step, with any four metrics that lie within 63 of one
of them and any branch metrics, that the result lies within 63 of the same
metric and that the mutated copy selects the same value (depth 1, 2 s). The
warm-up loop closes it by induction. The first step starts from equal
metrics, and every later step reads four results that each lie within 63 of
the same base, so they lie within 63 of the smallest of them. The control
starts every run with ``step_first``. The same proof over a whole warm-up
unit with its branch-metric squares did not finish in 15 minutes with Z3,
nor in 4 minutes with Yices or PDR. The self-test clears bits 2 to 0 instead, and the proof
fails at step 0.

Tile 26 (``sod_tile.sv:69``) inverts bit 2 of the registered tile index in
every tile, so tile *k* decodes the words of tile *k* xor 4. Every word keeps
its latency, its neighbours and its LLRs, so the array's ports do not show it.
Only a check at the tile's pins could, and the design check refuses binds. It stays a survivor, argued and not proved.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - tile mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - array mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20, the same six survivors, all six now proved
   * - tile 15, 96
     - survived, not examined / argued
     - caught by ties / levelchange
   * - tile 107, array 2
     - not examined / argued
     - proved
   * - tile 26
     - argued
     - argued, survives
   * - fault ``acknowledge_early``
     - none
     - caught by bench (levelchange)
   * - bench, ``tb/run_bench.sh``
     - 38.45 s for 12 runs
     - 35.63 s for 12 runs

Bench times vary with the load of the machine by a few seconds. Sign-off's
bench check took 1694 s with its build, on a loaded machine. The tile's
mutant check took 27 min and the array's 31 min. The array's survivors are
2, 3, 6, 10, 106 and 108 as in the release run, and every one of them now has
a proof in checks/mutant_proofs/.

Commands::

    tb/run_bench.sh
    signoff run signoff/sod_array.toml -j 4 --only lock,design,bench,faults --out build/signoff/bench_array
    signoff run signoff/sod_tile.toml -j 4 --only mutants --out build/signoff/mut_tile
    signoff run signoff/sod_array.toml -j 4 --only mutants --out build/signoff/mut_array
    checks/mutant_proofs/run.sh
    checks/mutant_proofs/run.sh --self-test
    python3 model/gen_cases.py --check

``run.sh`` proved all six mutants (2, 3, 10, 106, 107, 108) in 3 min 17 s,
and its self-test passed five of five cases in 1 min 15 s.

Not checked
-----------

- The acknowledge is seen only through ``reg_ack``. The update bus itself is
  checked only through the words that use the table.
- Coverage and the gate-level runs were not run again. The runs changed only
  in the testbench, the ties and levelchange cases and the clock of one run.
- In the second ``bench_array`` run the lock check had nothing to compare,
  because the link to the locked limits was broken on this machine. The
  first run passed it.
