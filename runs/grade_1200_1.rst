The 1.2 GHz grade: closing the tile and the top at 0.833 ns
===========================================================

The grade implements release 1.1's RTL again with ``clk`` at 0.833 ns
(specification, The 1.2 GHz grade). Its levels run the released stage
scripts with the settings in ``flow/sod_tile_1200`` and
``flow/sod_array_1200`` and the constraints ``constraints/*_1200.func.sdc``.
Six runs of the flow decided something. Each took three to eight minutes for
both levels on this machine, so every idea was carried through routing. The
figures are the flow's own unless a line names sign-off.

Path classes of the tile
------------------------

Release 1.1's routed tile misses 0.833 ns in nine classes
(runs/plan_1200_1.rst). Synthesis against the grade's constraints, the flow's
repair with SLVT allowed and a tree built for the shorter period close all of
them. The table gives the worst setup slack at SS of each class on the routed
and extracted tile, from ``flow/sod_tile/path_classes.tcl``, before (release
1.1's ECO tile timed with the released budgets at 0.833 ns) and after (the
grade's final tile, commit 9b907e1).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 at 0.833 ns (ps)
     - grade (ps)
   * - LLR minimum tree
     - -83.6
     - +31.2
   * - LLR rounding into the reorder buffer
     - -70.0
     - +67.4
   * - engine control into the state registers
     - -63.3
     - +31.0
   * - warm-up compare-select loops
     - -57.0
     - +50.6
   * - main compare-select loops
     - -51.9
     - +42.7
   * - store read into the LLR sums
     - -55.3
     - +37.9
   * - branch-metric inputs
     - -1.1
     - +65.9
   * - chain heads from ``scan_in`` (712 ps, then 600 ps)
     - -79.2
     - +53.9
   * - north pins (620 ps, then 550 ps)
     - -26.7
     - +79.6
   * - lock-up latches to ``scan_out``
     - +33.1
     - +38.9
   * - chain outputs, chain inputs
     - +51.8, +127.5
     - +88.0, +243.4
   * - everything else
     - +10.4
     - +71.1

The worst path is still the LLR minimum tree, now met with 31 ps to spare.
Synthesis at 0.833 ns gave 21,090 cells and 2,877.5 um2 (release 1.1 20,741
and 2,855.6), 3,675 of them SLVT against 2,652. The routed tile holds 9.0%
SLVT cells, fills 67.4% of its core (release 1.1 66.8%) and spreads its
register clocks over 28.3 ps at SS (release 1.1 47.7 ps).

Runs
----

1. First trial (commit b20e691). Tile +51.3 ps after placement and +28.4 ps
   at SS, +4.8 ps hold at FF routed, at 67.1%. Top -21.5 ps after placement
   (a west-port counter), +52.2 / +5.9 ps routed with no violation.
   ``make checks-1200`` passed every check, and sign-off of the tile passed
   27 checks. The tile's abstract, however, moved 1,086 of its 1,214 signal
   pins by 0.048 to 0.288 um against release 1.1's (``lef_check.py
   --same-as``): the edge pins follow the engine fences, and the fences follow
   the synthesized area, which put engine 0's fence one row lower and engine
   1's three rows higher.
2. Released fence edges (commit c7d4aff). The grade's settings give the
   released fence edges, and the abstract equals release 1.1's in macro,
   size and all 1,216 pins. Tile +31.0 / +6.0 ps. The top's detailed route
   failed: global routing saw no overflow but rated the strip above tile 5 at
   130% of what detailed routing can fill, and three detailed-route calls
   left 32 shorts on M4 and M6 there, between repair buffers of the level
   table's inputs.
3. Placement density 0.65 at the top (not committed). The knot moved to the
   strip's east end (131%), and 95 shorts were left. Taken back.
4. Global-route capacity cut by 0.3 on M2 to M7 at the top (commit 7efc24d).
   Detailed routing closed with no violation, +55.0 / +6.4 ps. Sign-off of
   this build found two hold misses that the flow did not see: the tile's
   input ports at +0.6 ps (the flow read +6 ps), and the top's ``cfg_clk``
   chain head from ``scan_in[17]`` at -2.6 ps at FF in both modes (the flow
   read more than 6 ps). The flow reads the SDC, and with it the mean clock
   arrival from which every port budget counts, before routing, while
   sign-off takes it on extracted wires. Flat timing also read tile 0's chain
   heads 0.9 ps short of hold at FF in func mode.
5. Budgets read again on extracted wires, and the tile's routed hold margin
   from 4 to 6 ps. Tile sign-off hold +3.8 ps, top +6.0 ps. Flat timing now
   read tile 0's chain heads 5.2 ps short on 11 ends behind ``scan_in`` 0 to
   15. The top times tile 0 by its view, which reads these paths about 20 ps
   better than flat timing (runs/tile_boundary_1.rst), so the top's hold
   repair never sees them.
6. Hold ECO on the routed top (commit 9b907e1). ``flow/sod_array/route.tcl``
   puts an HB1xp67 in front of each of tile 0's 16 ``scan_in`` pins, lets the
   legalizer place only the new cells and routes only the 32 nets that change
   again: 0 violations, +45.8 ps setup and +6.0 ps hold in the flow, and flat
   hold from the top into tile 0 at +5.7 ps.

.. list-table::
   :header-rows: 1

   * - run
     - tile setup SS / hold FF (ps)
     - top setup SS / hold FF (ps)
     - top detailed route
   * - 1
     - +28.4 / +4.8
     - +52.2 / +5.9
     - clean
   * - 2
     - +31.0 / +6.0
     - not finished
     - 32 shorts
   * - 3
     - +31.0 / +6.0
     - not finished
     - 95 shorts
   * - 4
     - +31.0 / +6.0
     - +55.0 / +6.4
     - clean
   * - 5
     - +31.0 / +6.2
     - +45.8 / +3.3
     - clean
   * - 6
     - +31.0 / +6.2
     - +45.8 / +6.0
     - clean, 16 delay cells

Released levels
---------------

The grade changed four shared files: the tile's floorplan (the released
fence edges, used only when a grade sets them), the top's route script (the
global-route cut and the hold ECO, each only when set), the backend's routed
stage (budgets on extracted wires, only when set) and the make includes.
A clean clone of commit 6d10d29, which holds the first of these changes, built
``sod_tile``, ``sod_array`` and the ECO tile again with final DEFs
byte-identical to those of release 1.1's plain sign-off run
(runs/signoff_plain_1.rst). The route script's later changes are checked by
the record check of the full ``make signoff`` below.

Sign-off of the build
---------------------

With commit 9b907e1 built in the working folder, ``signoff run`` with
``--record`` passed both levels and wrote their rows of runs/signoff.csv.
The record check reads N/A in such a run.

::

    SIGNOFF PASS sod_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sod_array_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``sod_tile_1200``
     - ``sod_array_1200``
   * - setup at SS / hold at FF
     - +45.4 / +3.8 ps
     - +60.4 / +6.0 ps (tiles by their views)
   * - clock skew, port registers' spread
     - 25.7 ps, 14.8 ps
     - 44.4 ps, 23.1 ps (limit 41.6 ps)
   * - power at TT on the workload
     - 5.76 mW
     - 96.81 mW
   * - static IR drop
     - 0.15%
     - 0.99%
   * - throughput, latency
     - 32 symbols a cycle, 66 cycles
     - 38.42 GBd, 66 cycles
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
   * - bench, gate-level runs
     - 6 runs, 12 netlist runs
     - 12 runs, 24 netlist runs

``make checks-1200`` on the same build passed every check: flat timing of
the whole array in both modes (worst func setup +37.8 ps from tile 15's
lock-up latch to ``scan_out[12]``, worst func hold +5.7 ps from ``scan_in``
into tile 0, chain hops at least +93.4 ps setup and +61.9 ps hold), skew
25.6 ps in a tile and 99.8 ps across the array at SS, 8,970 straight
tile-to-tile wires, the views against flat timing in both modes at SS, TT and
FF, SLVT 8.7% of the tile's cells, 8.1% of the top's and 8.7% of the array's,
hold buffers 3.46% and 4.21% of the cell area, 98.7% of the flops behind clock
gates, the 18 scan chains and their shift simulation, utilization 67.5% in
the tile and 67.5% in the top's regions, and the testbench's periods.

The grade's top keeps the released die (542.16 x 194.40 um) and its 698
pins with the same layers and places as release 1.1's: a one-off comparison of
the PINS sections of the two routed DEFs (``build/sod_array/pnr/final.def``
and ``build/sod_array_1200/pnr/final.def``) found no difference. It is not a
committed check.

Weaknesses of this build
------------------------

- The top's trunk reaches the tiles' ``clk`` pins 29.7 ps apart between
  tiles 7 and 8, the two halves of the trunk (release 1.1 12.1 ps). The hop
  budgets of the specification count 15 ps between neighbours. Flat timing of
  that hop meets with +365.0 ps setup and the hops' hold with at least
  +61.9 ps, so no path misses, but the assumption does not hold there.
- The hold ECO's delay cells are chosen for tile 0's chain heads from a flat
  run of this build. Another layout of the top can move the misses to other
  pins, which ``make checks-1200`` then shows.
