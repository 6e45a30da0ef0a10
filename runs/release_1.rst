Release 1.0: sign-off with the release bars and the hand-off
============================================================

Release 1.0 is commit ba4d4af. We cloned it into an empty folder with an
empty build folder and an empty HOME, and ran, as a new user would::

    ln -s /var/cache/gladex/rel2-build build
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14
    make handoff

The flow rebuilt both levels to GDS in 2.3 minutes, ``make checks`` passed
all 16 project checks in 6 minutes, the routed netlists were proved equal to
the RTL, and sign-off ran on the tile (21 minutes) and then on the top
(37 minutes). Both levels gave SIGNOFF PASS with the release bars, so
no item is open::

    SIGNOFF PASS sod_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sod_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then took 13 s and wrote a manifest that ends in
``verdict PASS`` (below).

The whole ``make signoff`` took 62 minutes on this machine's 15 cores with
``SIGNOFF_CORES=14``. A run on another 15-core machine took 97 minutes, so
the time is not stable from machine to machine.

The record
----------

The release bars compare the main figures with runs/signoff.csv, and a run
with ``--release`` cannot write that file itself::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Since the last recorded layouts (commit 4d86eed, runs/signoff_final_1.rst)
two changes moved the figures. The hand-off checks found every edge pin 42 nm
out of its die and M5 slivers in the tile's supply pins, which the layout
change of commit cafd076 fixed. And the top's IR drop is now fed from a bump
model (``signoff/sod_array.bumps.toml``) instead of every M9 strap along its
length. So we first ran sign-off with ``--record`` on commit 9f95fc9, which
has the same layouts and constraints, and committed the figures in ba4d4af.

That record took two tries. Run side by side with the tile, the top's run
started before the tile's report existed, failed its levels check and
counted no tile power (4.3 mW instead of 89). The tile's report is read when
the top's run starts, so the Makefile keeps the tile first. A run of the
top's power and IR checks alone, after the tile had passed, renewed those two
figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 4d86eed (signoff_final_1)
     - release 1.0
   * - tile setup at SS / hold at FF
     - +38.9 / +4.6 ps
     - +56.7 / +5.7 ps
   * - top setup at SS / hold at FF, tiles by their views
     - +131.6 / +4.6 ps
     - +107.3 / +4.9 ps
   * - tile skew (sign-off, own registers)
     - 28.7 ps
     - 42.9 ps
   * - tile IR drop, fed over its M6 pins
     - 0.13%
     - 0.32%
   * - top IR drop
     - 1.32%, fed over every M9 strap
     - 1.54%, fed from the bump model
   * - power at TT, workload
     - tile 5.30 mW, array 89.2 mW
     - tile 5.30 mW, array 89.1 mW
   * - mutants, tile / array (all, control)
     - 28 of 30, 18 of 20 / 26 of 30, 18 of 20
     - the same draw and survivors
   * - DRC windows judged (tile / top)
     - 36 of 76 / 220 of 1,100
     - the same

The tile gained 18 ps of setup and the top lost 24 ps, and the top's hold
cells fell from 3.98% to 1.97% of its cell area. These come from routing the
layouts again with the pins moved in, not from a change of the logic. The tile's IR drop rose from 0.13% to 0.32%
because its M5 straps now stop at the core instead of reaching the die edge.
The top's worst drop is at a clock buffer in the north strip, 28 um above the
top row of bumps.

Hand-off
--------

``make handoff`` ran its self-tests, copied the 14 views into
``build/handoff/`` and checked them against the databases that sign-off had
judged. The manifest's last lines::

    commit   ba4d4af2781edd0e9763d2fb3657430e1e1b3836   clean
    level    sod_tile   PASS   build/signoff/sod_tile/report.json
    level    sod_array  PASS   build/signoff/sod_array/report.json
    ...
    verdict  PASS

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - GDS read-back
     - one top cell ``sod_array``, ``sod_tile`` placed 16 times unrotated at
       its DEF places, 222 cells and none empty, 46 layers (43 named by the
       kit's layer properties), tile and top inside their dies
   * - netlist load
     - 407,731 flat leaf instances (16 x 24,244 in the tiles, 19,827 in the
       top), each with a kit Liberty cell at SS
   * - tile LEF
     - SIZE 30.348 x 188.460 um, 1,214 signal pins at the DEF's rectangles
       (598 west and 598 east on M4, 18 north on M5), VDD and VSS on M6
       alone, OBS on M1 to M6
   * - tile Liberty
     - SS, TT and FF each with one cell ``sod_tile``, 1,214 pins as in the
       LEF, clock ``clk``, and the kit's nominal corner (0.63 V 100 C,
       0.70 V 25 C, 0.77 V 0 C)
   * - manifest
     - every handed-off file that sign-off read (GDS, LEF, Liberty, SDCs)
       has the checksum that its report recorded, and both reports pass
       with no group left out

The views are the array GDS with the 16 tiles merged in, the netlists of the
top and the tile, the SPEF of both levels, the SDCs of both levels in
``func`` and ``shift``, and the tile's LEF and Liberty at SS, TT and FF.
doc/integration.rst tells chip integration how to use them. The manifest
lists each file's size, SHA-256, build source, the flow stage and log that
wrote it, and the sign-off run that read it. The views carry no
``operating_conditions`` group, only the nominal values, and the tile LEF's
OBS also covers the threshold-implant layers, which the check reports and
does not judge.

What the release closes
-----------------------

Release 1.0 closes the specification with its schedule, derived budgets and
final outlines, the interface, the review table (doc/design_review.rst), the
bit-exact model and its cases, the RTL of both levels at full size, the
testbench, constraints of both modes at both levels, synthesis, the
floorplans, scan swap and stitching, placement, clock trees, routing and GDS
of both levels, the tile's views at SS, TT and FF, each level's SPEF,
equivalence of the synthesized and routed netlists with the RTL, flat timing
and skew across the array, both tile-boundary results
(runs/tile_boundary_1.rst), the project checks in checks/, the hand-off
views with their checks and manifest, and the integration notes. The design
is signed off, and signoff/pending is empty for its levels.

The commits that followed ba4d4af, before the work on release 1.1, left the
design and its layouts as they were. They changed only the README, doc/,
runs/, the project checks (checks/ and their lines in the Makefile) and the
script of the README picture.

Not run or not checked
----------------------

The release bars judge DRC on a sample of windows, the same as a plain run.
The mutant draw is that of the default seed, as in every earlier run. Flat
timing and the view comparison are the project's own checks and are in
runs/tile_boundary_1.rst, from ``make checks`` of the same clone.
