Release 1.1 at 0.833 ns: path classes for the 1.2 GHz grade
============================================================

To plan the 1.2 GHz grade we timed release 1.1's layouts with ``clk`` at
833 ps and sorted what fails into path classes. The layouts are the ECO tile
(``build/eco/sod_tile/pnr``) and the released top (``build/sod_array/pnr``).
Nothing was rebuilt. The constraints are copies of the released functional
SDCs with only the ``clk`` period and the bounds of one ``clk`` period
changed, made into ``build/plan_1200/`` by::

    sed -e 's/\(create_clock -name clk -period\) 952/\1 833/' \
        -e 's/set_max_delay 952/set_max_delay 833/' \
        constraints/sod_array.func.sdc > build/plan_1200/array833.func.sdc

and the same on ``constraints/sod_tile.func.sdc`` for ``tile833.sdc``. The
grade's own SDCs (``constraints/*_1200.func.sdc``) were read as well, to see
the budget classes with the new budgets. Every timer run had four threads.
The scratch scripts and their outputs are in ``build/plan_1200/``.

Commands
--------

The array flat, the project's check with the copied SDC::

    TIMER="$(PNR_TIMER_RUN)" TILE_NETLIST=build/eco/sod_tile/pnr/final.v \
      TILE_SPEF=build/eco/sod_tile/pnr/final.spef TILE_VIEWS=build/eco/sod_tile/pnr/views \
      SDC=build/plan_1200/array833.func.sdc CHECK_WORK=build/plan_1200 \
      bash checks/timing.sh flat_timing SS|FF func

The array's own classes, on the same flat design (``checks/flat_design.tcl``)
with a script that sorts the worst path of every end outside the tiles, and
of every hop, by its start and end::

    TILE_NETLIST=... TILE_SPEF=... SDC=build/plan_1200/array833.func.sdc CORNER=SS|FF MODE=func \
      CLASS_OUT=... CLASS_SUMMARY=... CLASS_PATHS=... \
      $(PNR_TIMER_RUN) build/plan_1200/array_classes.tcl

``pin_arrivals.tcl`` (latest arrival at every tile pin group after the tile's
mean clock arrival) and ``east_stage.tcl`` (tile 15 to the east port
registers, west port registers to tile 0) ran the same way. The tile alone ran
in the flow's timing setup (``flow/common/setup.tcl``) with
``RESULTS=build/eco/sod_tile/pnr LEVEL=sod_tile SDC=...`` and the scripts
``tile833.tcl``, ``classes.tcl``, ``tile_worst.tcl``, ``tile_ports.tcl`` and
``tile_cones.tcl``. The top's port spread came from the sign-off command's
clocks check alone, written outside the build's sign-off folders::

    signoff run signoff/sod_array_eco.toml --only clocks -j 4 --out /tmp/cls/signoff/sod_array_eco

Its report is kept as ``build/plan_1200/sod_array_eco_clocks.json``. The SLVT
shares came from ``python3 checks/vt_share.py`` on the final DEFs of release
1.1 and of the grade's first trial.

The tile
--------

655 ends fail at 833 ps with the released budgets (worst -83.6 ps, total
-22,414.8 ps), and everything else meets. The clock lead is how much earlier
the capture clock arrives than the launch clock on the worst path, less the
reconvergence credit.

.. code-block:: text

    -83.6 launch 235.8 capture 194.0 crpr 13.0  25 cells  u_llr.sum -> u_llr.minimum_q
    -70.0 launch 232.8 capture 170.6 crpr 13.0  20 cells  u_llr.minimum_q -> u_reorder.g_position.pair
    -63.3 launch 231.7 capture 186.0 crpr 13.0  16 cells  post_valid -> u_backward.state

============================================== ============================ ================ ============
class                                          worst slack (ps)             failing ends     clock lead
============================================== ============================ ================ ============
LLR minimum tree                               -83.6                        72               28.8
chain heads (``scan_in``, 712 ps)              -79.2                        16
LLR rounding and reorder                       -70.0                        226              49.2
engine control (``post_valid``, ``pre_valid``) -63.3, -56.8                 32, 24           32.7, 27.2
compare-select loops                           -57.0, -51.9, -51.4, -38.1   64, 40, 56, 24   19.5 to 25.6
store read into the LLR sums                   -55.3                        87               25.5
backward start                                 -36.2                        8                31.4
update bus (``level_write``, 620 ps)           -26.7                        1
branch-metric inputs                           -22.5, -1.1                  4, 1             20.2, 24.6
============================================== ============================ ================ ============

With the grade's tile SDC the two budget classes pass and the logic classes
stay as they are (638 ends fail, worst -83.6 ps):

============================ ================== ==================
tile ports                   released budgets   grade's budgets
============================ ================== ==================
``scan_in`` to chain heads   -79.2 ps (16 fail) +32.8 ps
north inputs                 -26.7 ps (1 fail)  +43.3 ps
chain inputs                 +127.5 ps          +177.5 ps
chain outputs                +51.8 ps           +121.8 ps
``scan_out``                 +33.1 ps           +40.1 ps
============================ ================== ==================

The worst paths of the 638 failing ends hold 2,484 cells (276 SLVT), and
those of the 870 ends under a 30 ps margin 3,162 cells (281 SLVT). Engine
control reaches the LLR unit only through the store read index, whose worst
path is the -55.3 ps of the store read class.

The array, flat
---------------

``flat_timing`` passed at SS and FF with the copied SDC. Mean ``clk`` arrival
396.1 ps at SS and 255.8 ps at FF.

.. code-block:: text

    summary func  setup SS top -> u_tile[0]   worst slack 84.4 ps (u_level_table.level_index_q[0] -> u_tile[0]/level_index_q[0])
    summary func  setup SS scan, 15 hops      worst slack 109.8 ps
    summary func  setup SS LLR, 15 hops       worst slack 417.4 ps
    summary func  setup SS u_tile[15] -> top  worst slack 7.3 ps (u_tile[15]/g_lockup[2] latch -> scan_out[2])
    summary func  hold  FF LLR, 15 hops       worst slack 59.3 ps

======================================================= ================ ============ ============
array class                                             setup SS (ps)    failing ends hold FF (ps)
======================================================= ================ ============ ============
histogram, decode to count                              -23.9            29 of 4,200  +7.2
top ``clk`` chain latch to ``scan_out[16]`` (200 ps)    -18.7            1            +424.1
tile 15's latches to ``scan_out`` (200 ps)              +7.3             0            +426.5
update bus to the tiles                                 +84.4            0            +68.0
east port registers to ``out_*``                        +103.7           0            +2.7
reset to the tiles' ``rst``                             +104.4           0            +87.0
scan hops between tiles                                 +109.8           0            +445.6
``scan_in`` to tile 0's chain heads (476 ps)            +114.2           0            +12.3
``scan_in[16]`` to the top chain's first flop           +146.9           0            +6.6
``in_*`` to the west port registers                     +235.7           0            +4.4
tile 15 to the east port registers                      +316.8           0            +19.8
command crossing into ``clk`` (833 ps)                  +359.6           0
west port registers to tile 0                           +381.2           0            +64.3
LLR / sample hops between tiles                         +417.4 / +422.6  0            +59.3 / +60.9
``reg_*`` in / out (2.0 ns)                             +650.0 / +1662.0 0            +23.5 / +13.9
``rst_n`` to its synchronizers (833 ps)                 +724.5           0
crossings into ``cfg_clk`` (4.0 ns)                     +3483.3          0
======================================================= ================ ============ ============

With the grade's top SDC the latch to ``scan_out[16]`` reads -8.7 ps, tile
15's latches +17.3 ps and ``scan_in`` to tile 0 +174.2 ps. At tile pins, the
update bus arrives 580 ps after the mean clock arrival of tiles 0 and 15
(480 ps after the clock of its register in the strip) and ``rst`` 561 ps after
tile 0's. East chain pins settle at most 208 ps and west chain pins 260 ps
after their tile's mean.

Clocks, Vt and power
--------------------

The clocks check on the released top gave a port spread of 43.6 ps at SS
(``u_clk_chain_lockup.u_latch/CLK`` at 496.1 ps against a mean of 452.5 ps,
579 port registers), 27.9 ps at TT and 17.9 ps at FF. The sign-off report of
the ECO tile in this build gives 21.7 ps at SS for the tile
(``u_reorder.llr_out_data[135]``). The same report pair gives leakage of
0.072 mW of the tile's 5.31 mW and 0.047 mW of the top's own 4.28 mW, and
static IR drops of 0.317% and 1.540%. The tile's 1,329 SLVT cells leak
47.9 uW (36 nW each), its 22,958 LVT cells 23.8 uW.

======================== ============ ============ ============
SLVT share               tile         top          array
======================== ============ ============ ============
release 1.1              5.5%         4.8%         5.4%
first trial of the grade 9.0%         9.7%         9.1%
======================== ============ ============ ============

The first trial's DEFs were read as they stood at 07:29 on 2026-12-25, with
the tile's final stage of 07:22 (67.1% routed).

Not run
-------

- Hold at FF in the tile alone, and any corner but SS for the tile.
- Shift mode, which the grade keeps as released.
- The clocks check on the grade's first trial, and flat timing of the first
  trial.
- Power and IR at 1.2 GHz. The figures of the specification scale release
  1.1's with the frequency, and none was measured.
