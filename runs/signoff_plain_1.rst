Sign-off of all four levels against the recorded rows
=====================================================

Release 1.1's figures came from a run with ``--record``, which writes
runs/signoff.csv instead of comparing with it (runs/release_1_1.rst). This
run is the plain one, as a new user would start it, on the bench that
builds in two minutes (runs/bench_build_1.rst).

Command, in a fresh clone of commit dabbbc7 with an empty build folder and
HOME, alone on the machine's 15 cores but for four minutes of mutant proofs
beside it::

    make signoff SIGNOFF_CORES=14

It built both levels from RTL (synthesis, floorplan, scan, placement, clock
tree, routing, GDS), ran the project checks, equivalence of the routed
netlists, the ECO stage and both ECO check sets, and the four sign-offs one
after the other. Exit 0 in 4,910 s (82 minutes); the release 1.1 run at
640b63a took 227 minutes while sharing the machine with CI and other runs.

========================= =========================================== ================== ========== ============
level                     verdict                                     setup SS / hold FF power TT   longest check
========================= =========================================== ================== ========== ============
sod_tile                  SIGNOFF PASS, 28 checks, 6 N/A              +56.7 / +5.7 ps    5.30 mW    627 s
sod_array                 SIGNOFF PASS, 31 checks, 3 N/A              +107.3 / +4.9 ps   89.10 mW   1,288 s
sod_tile_eco              SIGNOFF PASS, 29 checks, 5 N/A              +56.3 / +5.6 ps    5.31 mW    762 s
sod_array_eco             SIGNOFF OPEN, 30 checks pass, open: frozen  +107.3 / +4.9 ps   89.31 mW   1,272 s
========================= =========================================== ================== ========== ============

- record passed at every level: every recorded figure was measured again
  and lies within its tolerance of the committed row.
- mutants: tile 29 of 30 and 19 of 20 at both tile levels, array 26 of 30
  and 18 of 20 at both array levels; the survivors are those of release 1.1
  (tile 26 and 107, array 2, 3, 6, 10, 106 and 108).
- faults: acknowledge_early caught at both array levels by the levelchange
  run.
- ECO tile: frozen passed (ports, pins, pin order, outline and the rest
  unchanged outside the listed registers and cells) and the goals passed:
  cells added 212 (at most 226), removed 169 (at most 182), nets rerouted
  562 (at most 708).
- ECO top: open only on frozen, the 'tool:' row of signoff/pending; the
  stand-in checks/top_unchanged.py passed in ``make checks-eco``.
- make checks and make checks-eco in the same run: every check PASS (flat
  timing in func and shift at SS and FF, skew, tile wires, tile views against
  flat timing at SS, TT and FF in both modes, census, scan, reset, Vt share,
  hold buffers, clock gating).

The figures equal release 1.1's (runs/release_1_1.rst). Each level counts
one passed check more than there, the record check, which a run with
``--record`` leaves N/A because it writes the rows instead.
``make handoff`` in the same clone, moved to commit db89966 (no design,
flow or sign-off file changed), wrote build/handoff/MANIFEST with 14 files,
the ECO tile's views and the top's released layout, ending in
``verdict PASS`` (the top's level recorded as OPEN on its 'tool:' row, with
the stand-in's PASS). ``make handoff-1.0`` was not run in this clone.

Release bars
------------

In the same build, moved to commit 1d718be (no design, flow or sign-off
file changed since dabbbc7), each level was run again with ``--release``
into a folder of its own (``--out build/signoff/rel_LEVEL``), so that the
reports above stay as the array levels read them:

================ ======== ======================================= ==========
level            cores    verdict with the release bars           time
================ ======== ======================================= ==========
sod_tile_eco     14       SIGNOFF PASS, 29 checks, 5 N/A          12 min
sod_tile         8        SIGNOFF PASS, 28 checks, 6 N/A          18 min
sod_array        8        SIGNOFF PASS, 31 checks, 3 N/A          34 min
================ ======== ======================================= ==========

The two runs at 8 cores shared the machine with a CI run. Figures as above
(ECO tile +56.3 / +5.6 ps, 5.31 mW; tile +56.7 / +5.7 ps; array
+107.3 / +4.9 ps, 89.10 mW). sod_array_eco was not run with ``--release``:
the bars fail any open item, and its frozen item is open on the 'tool:' row.
