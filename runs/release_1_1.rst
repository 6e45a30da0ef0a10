Release 1.1: sign-off of all four levels, the ECO's checks and hand-off
======================================================================

Release 1.1 is release 1.0 with the LLR halving rounded toward zero, made as
an ECO on release 1.0's routed tile (runs/eco_llr_rounding_1.rst). We cloned
commit 640b63a into an empty folder, with an empty build folder and an empty
HOME, and ran, as a new user would::

    ln -s /var/cache/gladex/rel3-build build
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14
    make handoff

``--record`` writes the figures of the two ECO levels to runs/signoff.csv for
the first time and renews those of release 1.0's levels, so the record check
of each level reads N/A (written, not compared) in this run. The rows were
then committed unchanged (commit 934b0aa). The commits after 640b63a change
the CI recipe, the hand-off manifest and its make target (below), the
simulator command of three testbench scripts, runs/ and the documents; the
design, flow, constraints and sign-off configurations are those of 640b63a.
Release 1.1 is the commit tagged ``v1.1``, whose design and layouts are
those of 640b63a, and its figures are those of this run. Later commits also
change the testbench's build, not what it runs. Its schedule check and its
tests run in processes of their own, so it builds in about two minutes
instead of twenty (runs/bench_build_1.rst).
The run took 227 minutes (exit 0).

The machine has 15 cores. Other runs shared it for part of the time (the
testbench checks of the merged bench at first, CI during the ECO levels), so
the times below are longer than an idle machine gives.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - setup at SS / hold at FF
     - power at TT
   * - ``sod_tile`` (release 1.0 layout)
     - SIGNOFF PASS
     - 27 passed; N/A frozen, macros, antenna, rebuilt, levels, faults,
       record
     - +56.7 / +5.7 ps
     - 5.30 mW
   * - ``sod_array`` (release 1.0 layout)
     - SIGNOFF PASS
     - 30 passed; N/A frozen, antenna, rebuilt, record
     - +107.3 / +4.9 ps
     - 89.1 mW
   * - ``sod_tile_eco``
     - SIGNOFF PASS
     - 28 passed, frozen and goals among them; N/A macros, antenna, rebuilt,
       levels, faults, record
     - +56.3 / +5.6 ps
     - 5.31 mW
   * - ``sod_array_eco``
     - SIGNOFF OPEN
     - 29 passed, goals and levels among them; open: frozen; N/A antenna,
       rebuilt, faults, record
     - +107.3 / +4.9 ps
     - 89.3 mW

The ECO tile's frozen check passes all eight items with no change outside
its except lists (ports, pins, pin_order, outline, clock_tree; logic only at
the 384 reorder-buffer pair registers, placement only at the 169 removed
cells). Its goals, set from the cone figures before the ECO ran: cells_added
212 (at most 226), cells_removed 169 (at most 182), nets_rerouted 562 (at most
708), cells resized 0 and moved 0, setup +56.3 ps (at least 0), hold +5.6 ps
(at least 4). equiv proves 4,901 of 4,901 registers of the ECO netlist equal
to the patched synthesis, and rtl 4,913 of 4,921 to the patched RTL, the other
8 resting on 64 random runs of 20,000 cycles with no difference.

The ECO top's frozen item is open, as signoff/pending lists it: the command
refuses the table because the top's DEF is the released one byte for byte
("frozen.start is the final layout itself"), which this run showed again with
version 1.6d. Every other check passes. Its goals: setup +107.3 ps (at least
0), hold +4.9 ps (at least 2), die, throughput and latency as in release 1.0.
The levels check reads the ECO tile's report, which says PASS; each tile
counts in power with the ECO tile's 5.314 mW. The top's stand-in,
``checks/top_unchanged.py`` in ``make checks-eco``, passed: the top's
``final.def`` and synthesized netlist have the checksums recorded by
release 1.0's array sign-off, and the patched top synthesizes to the same
netlist (``cmp``).

Mutants
-------

The draws are those of the default seed. Tile and ECO tile: 29 of 30 caught
(mutant 12 proved equivalent by the command, 9 set aside by it) and 19 of 20
in control. The survivors are 26 (bit 2 of the registered tile index
inverted, argued in runs/bench_review_1.rst) and 107 (engine 1's
``sum_valid`` at 1, proved by checks/mutant_proofs/mutant_107 on the released
LLR unit; the patched unit changes only the halving after the minimum stage,
so the same proof argument holds, but the proof was not run on the patched
copy). Array: 26 of 30 and 18 of 20; survivors 2, 3, 6, 10, 106 and 108, each
with a proof in checks/mutant_proofs/. The array's fault
``tests/faults/acknowledge_early.patch`` is caught (faults 1 of 1).

Project checks on the ECO'd array
---------------------------------

``make checks-eco`` ran inside ``make signoff``, with every tile taken from
the ECO's routed netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ECO
   * - top unchanged (``checks/top_unchanged.py``)
     -
     - top DEF and synthesized netlist equal to what release 1.0's array
       sign-off judged; PASS
   * - tile-to-tile wires
     - 8,970 of 8,970 straight
     - 8,970 of 8,970 straight; PASS
   * - flat setup at SS, func, worst (``u_tile[15]`` -> ``scan_out[2]``)
     - +55.7 ps
     - +66.8 ps
   * - flat hold at FF, func, worst (``scan_in[9]`` -> ``u_tile[0]``)
     - +12.7 ps
     - +12.3 ps
   * - chain hops, setup at SS (scan) / hold at FF (LLR)
     - +169.2 / +59.3 ps
     - +169.3 / +59.3 ps
   * - flat timing in shift mode, SS and FF
     - PASS
     - PASS
   * - skew at SS, inside a tile / across the array
     - 42.6 / 102.5 ps
     - 43.1 / 103.2 ps
   * - skew at FF, inside a tile / across the array
     - 33.7 / 51.0 ps
     - 33.8 / 51.5 ps
   * - tile views against flat timing, func and shift at SS, TT and FF
     - PASS
     - PASS

The moved-LLR run (``make eco-moved-llrs``, on the ECO's routed tile
netlist in the main build, with the simulator's build after commit 05d6c02)
lists 10,131 differing LLR fields, exactly the 10,131 that the two models give
differently: workload 3,524, gaps 910, saturate 345, levels 1,324,
equal_taps 2,672, segments 1,356.

Hand-off
--------

The first ``make handoff`` of the ECO views stopped before the manifest,
twice: the hand-off target gave the report paths with a leading space, which
the manifest refused as no NAME=PATH (an error of the make macro since the
ECO targets were added, which also stopped ``make handoff-1.0``), and the
manifest knew no flow stage for the ECO's files. Both are fixed (commits
18138bd and 3c92d65). The manifest now also takes a level whose verdict is
OPEN when every open item is a 'tool:' row of signoff/pending and the stand-in
check's log ends in PASS (commit 8909d8a, with four new self-test cases).
With the clone moved to 3c92d65 (same design, layouts and reports),
``make handoff`` wrote::

    commit     3c92d65bac2a5c49c2dda790da5c145f92211d70   clean
    level      sod_tile    PASS   build/signoff/sod_tile_eco/report.json
    level      sod_array   OPEN   build/signoff/sod_array_eco/report.json
    open       sod_array   frozen:run   tool: the top's ECO keeps its released layout byte for byte, ...
    stand-in   sod_array   PASS   build/checks/eco_logs/top_unchanged.log
    check      gds_readback    PASS
    check      netlist_load    PASS
    check      lef_check       PASS
    check      liberty_check   PASS
    verdict    PASS

The 14 files are those of release 1.0's hand-off with the ECO tile's GDS,
netlist, SPEF, LEF and Liberty in place of the released tile's, and the ECO
top's GDS (226 cells, the 16 tiles placed as in the DEF). The ECO tile
netlist has 24,287 leaf instances (release 1.0: 24,244; 212 added, 169
removed), so the array has 408,419. ``make handoff-1.0`` in the same clone
gave release 1.0's views with a manifest that ends in PASS.

CI
--

``bash .ci/run`` in a clean clone of commit 05d6c02 with an empty HOME passed
(exit 0) in 78 minutes, while the ECO levels' sign-off ran beside it. The
commits after 05d6c02 change the hand-off manifest and its make target, which
CI runs only as self-tests (11 of 11 pass), runs/ and the documents. A
second clean clone, of commit 6104db7, passed alone in 70 minutes (exit 0),
56 of them in the array's function checks: the bench build took about half
an hour and the mutant and fault checks about 25 minutes after it. Commit
0b50394 leaves those two checks to ``make signoff``; CI without them was not
run before the release. (After the release: runs/bench_build_1.rst finds the
cause of the slow bench build and gives CI at 18 minutes, and
runs/signoff_plain_1.rst the sign-off without ``--record``.)

What the release closes
-----------------------

Release 1.1 closes the ECO of the LLR rounding at the tile (SIGNOFF PASS with
frozen and goals), the ECO'd array's flat timing, skew and tile-boundary
results, and its hand-off. The ECO top is SIGNOFF OPEN on its frozen row
alone, as a fault of the sign-off command with its stand-in passing, and at
the release that row is the only one in signoff/pending. Everything that
release 1.0 closes (runs/release_1.rst) stays closed.

Not run or not checked
----------------------

- ``make signoff`` without ``--record`` was not run again after the rows
  were committed; the record check compares a run's figures with the rows
  within 2%, and the layouts rebuild to the same figures.
- The release bars (``--release``) were not applied: they fail any open
  item, and the ECO top's frozen item is open as a fault of the command.
- DRC ran on the command's sample of windows (36 of the tile's 76, 220 of
  the top's 1,100).
- The scan shift check in this run built its bench with Verilator directly
  (commit 640b63a); from 05d6c02 the simulator builds it, and the check
  passed all 18 chains that way on the main build.
