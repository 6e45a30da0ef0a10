Release 1.2: sign-off of the 1.2 GHz grade beside the released levels
=====================================================================

Release 1.2 adds the 1.2 GHz grade of release 1.1 (runs/grade_1200_1.rst).
We cloned commit b0288c4 into an empty folder, with an empty build folder and
an empty HOME, and ran, as a new user would::

    make signoff SIGNOFF_CORES=14

It ended with exit 0 after 145 minutes, beside CI and the grade's
release-bar runs for part of the time. It rebuilt every level from the RTL, ran ``make checks`` and
``make checks-1200``, the routed equivalence of both releases' levels, and
signed off the grade's tile and top, release 1.0's tile and top and the two
ECO levels, each against its rows of runs/signoff.csv. The grade's rows came
from the ``--record`` run of commit 9b907e1 (runs/grade_1200_1.rst), which
has the grade's design, flow and constraints of b0288c4. The grade's routed
DEFs of this clone equal those of that run byte for byte, and so do release
1.0's tile and top against release 1.1's plain run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - setup at SS / hold at FF
     - power at TT
     - IR drop
     - record
   * - ``sod_tile_1200``
     - PASS
     - 28
     - +45.4 / +3.8 ps
     - 5.76 mW
     - 0.15%
     - pass
   * - ``sod_array_1200``
     - PASS
     - 30
     - +60.4 / +6.0 ps
     - 96.81 mW
     - 0.99%
     - pass
   * - ``sod_tile``
     - PASS
     - 28
     - +56.7 / +5.7 ps
     - 5.30 mW
     - 0.32%
     - pass
   * - ``sod_array``
     - PASS
     - 31
     - +107.3 / +4.9 ps
     - 89.10 mW
     - 1.54%
     - pass
   * - ``sod_tile_eco``
     - PASS
     - 29
     - +56.3 / +5.6 ps
     - 5.31 mW
     - 0.32%
     - pass
   * - ``sod_array_eco``
     - OPEN (frozen, the listed 'tool:' item)
     - 30
     - +107.3 / +4.9 ps
     - 89.31 mW
     - 1.54%
     - pass

Every figure of the released levels equals release 1.1's plain run
(runs/signoff_plain_1.rst), and every record check passed. ``make checks`` and
``make checks-1200`` passed every check in the same run.

Release bars
------------

Beside the plain run and on the same build, the grade's levels ran again with
the release bars into a folder of their own, so that the plain reports stayed
in place::

    signoff run signoff/sod_tile_1200.toml -j 6 --release --out build/signoff_release/sod_tile_1200
    signoff run signoff/sod_array_1200.toml -j 6 --release --out build/signoff_release/sod_array_1200

::

    SIGNOFF PASS sod_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_array_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff SIGNOFF_1200_FLAGS=--release`` does the same within the plain
run, and the ECO top, whose 'tool:' item fails the bars, keeps the plain
flags.

Hand-off
--------

``make handoff-1200`` in the same clone wrote a manifest that ends in
``manifest: PASS``, with 14 files handed off, each equal to what sign-off
judged, and the tile's abstract equal to release 1.1's::

    size 30.348 x 188.460 equals the reference  pass
    signal pins: 1214 of 1214 equal the reference  pass
    supply pins: 2 of 2 equal the reference  pass

Its first call in the clone could not run the LEF check, because the ECO
tile's abstract that it compares with is built later in ``make signoff``; it
passed once that was built, and the target now names that abstract as an
input (commit after b0288c4).

CI
--

``bash .ci/run`` in a clean clone of b0288c4 with an empty HOME passed with
exit 0 in 1,962 s (33 minutes). It shared the machine with the plain run
above at 14 cores and with the grade tile's release-bar run, so it is slower
than alone. Its first phase (the flow of every level with the grade's,
``make checks`` and ``make checks-1200``, beside the function checks and the
grade's bench at 0.832 ns) took 23 minutes, and its second (the layout,
timing and early groups of all six levels) 10 minutes. Run again alone on commit
0e50516, which adds only documents, the picture rule, the grade's placed-timing
bar and the hand-off dependency, it passed with exit 0 in 1,891 s
(32 minutes). CI leaves to
``make signoff`` the mutant checks, coverage and gate-level runs of the
grade, the array's mutant check, DRC, LVS, power and IR drop, for time.

Not run
-------

The review finding on the ECO top's frozen item was tried again with
``signoff run signoff/sod_array_eco.toml --only frozen`` (version 1.6d): the
command still refuses a start that equals the final layout, so the row in
signoff/pending stays.
