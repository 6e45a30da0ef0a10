ECO 1: LLR halving toward zero on the released tile
===================================================

Release 1.1 changes one function of the LLR unit. The difference of the two
minimums is halved toward zero instead of toward minus infinity, so that an
odd negative difference is no longer half an LSB stronger than its positive
twin. The RTL, model and test changes are ``eco/llr_rounding.patch``, which
``make eco-source`` applies to a copy in ``build/eco/src``. Runs of commit
b390069, build folder ``/var/cache/gladex/build``.

Changed registers and cones
---------------------------

We synthesize the patched copy with the released script. Synthesis maps the
whole tile afresh, so the two netlists differ almost everywhere in structure
(1,539 registers have a differently mapped cone) although only one function
changed. We therefore take the changed registers from the equivalence checker
run on the released and the patched synthesis: 384 points differ, none is
undecided, and all 384 are the pair registers of the reorder buffer
(``u_reorder.g_position[*].pair[*]``), which take ``llr_value`` from the two
LLR units. ``tools/eco_changed.py`` fails unless the differing registers are
exactly these.

``flow/sod_tile/eco_cones.py`` then writes the fan-in cones of those registers
in the patched netlist as a patch of the database, and gives the figures that
set the goals before the ECO ran:

============ ======= =====
cone         cells   nets
============ ======= =====
released     140     256
patched      174     289
============ ======= =====

The goals in ``signoff/sod_tile_eco.toml`` leave 30% on each for the buffers
that repair adds: cells_added at most 226, cells_removed at most 182,
nets_rerouted at most 708, setup at least 0 ps and hold at least 4 ps (the
flow's margins). The top's goals are setup 0 ps and hold 2 ps.

ECO stage
---------

``flow/sod_tile/eco.tcl`` reads the released ``7_final.odb`` and

1. cuts the D pins of the 384 registers off their nets and removes every gate
   left without a load (169 cells, hold and repair buffers of the old cone
   among them),
2. adds the 174 cells of the new cones, named ``eco_*``,
3. removes the fill, puts each new cell at the mean of the placed pins it
   reaches and moves it into the nearest free sites of its row,
4. repairs slew, load and setup with every released cell dont_touch, so that
   only new cells are sized or buffered,
5. routes the 338 nets whose pins changed incrementally, and fills, extracts
   and writes the outputs as the release flow does.

The router's legalizer was tried first for step 3 and moved two released
cells by one site each, although every released cell was locked or firm, and
the frozen placement check caught it. The script now finds the free sites
itself. A first repair with the released cells free of dont_touch resized 621
cells across the tile and rebuilt 12 cones of released logic, which the frozen
logic check does not allow; with dont_touch it touches only new cells.

Log lines of the stage::

    eco: 169 cells of the old cones removed
    eco: 174 cells of the new cones added
    placed SS: setup -654.5 ps, tns -188671.1 ps, hold 20.2 ps, hold tns 0.0 ps
    [INFO RSZ-0038] Inserted 27 buffers in 27 nets.
    [INFO RSZ-0051] Resized 252 instances: 79 up, 0 up match, 42 down, 131 VT
    repaired SS: setup 46.5 ps, tns 0.0 ps, hold 20.2 ps, hold tns 0.0 ps
    eco: 338 nets to route
    eco route: 0 violations, 0 wiring faults
    extracted SS: setup 35.4 ps, tns 0.0 ps, hold 21.6 ps, hold tns 0.0 ps
    extracted FF: setup 131.3 ps, tns 0.0 ps, hold 5.6 ps, hold tns 0.0 ps

The placed slack of -654 ps comes from the synthesized cones, which have no
buffers for their fanout of 16 registers a bit and sit unsized on placed
wires. The whole ECO stage, including the views, takes under a minute.
The tile's LEF written from the ECO database is equal to the released one.

Sign-off of the ECO tile
------------------------

``signoff run signoff/sod_tile_eco.toml -j 10`` (30 minutes): every check
passes but ``record``, which has no row for ``sod_tile_eco`` yet.

============================ ============ ============
figure                       release 1.0  ECO
============================ ============ ============
setup at SS (func)           +56.7 ps     +56.3 ps
hold at FF (func)            +5.7 ps      +5.6 ps
power at TT                  5.30 mW      5.31 mW
synthesized cells            20,754       20,741
cells added / removed        (none)       212 / 169
cells resized / moved        (none)       0 / 0
nets rerouted                (none)       562
============================ ============ ============

The frozen check passes on all eight items: ports, pins, pin order, outline
and clock tree unchanged, logic changed only at the 384 listed registers and
placement only at the 169 listed removed cells. equiv proves the ECO netlist
equal to the patched synthesis, and rtl to the patched RTL (8 compare points
rest on random cycles). The bench passes on the patched RTL and in gatesim on
both netlists from random starts. The mutant draw leaves the same four
survivors as release 1.0 (15, 26, 96, 107).

The change reaches the layout
-----------------------------

``eco/moved_llrs.sh build/eco/sod_tile/pnr/final.v`` runs the released
testbench, with the released cases, on the array RTL whose 16 tiles are the
ECO's routed netlist. Under ``+llr_misses`` the testbench does not stop at a
mismatch but lists every differing 6-bit field, and ``eco/moved_llrs.py``
compares that list with the fields that the released and the patched model
give differently on the same cases. They are equal, field by field::

    workload       3524 fields moved
    gaps            910
    saturate        345
    levels         1324
    equal_taps     2672
    segments       1356
    total         10131 fields moved, 10131 listed
    moved LLRs: PASS

On the released synthesized tile netlist the same runs list no field and the script
fails, as it must. The ``ties`` run shifts the scan chains and was run on RTL
only, where 117 fields move and are listed. The runs that switch tables
(``levelchange`` and the reset runs) are not compared field by field, since
the testbench chooses which of their words it checks.

Not run or open
---------------

- The record run (``--record``) of both ECO levels, and the fresh-clone
  ``make signoff`` of all four levels.
- The top's ECO sign-off was started on this build and is reported in its own
  record when it ends.
