Full sign-off from a fresh clone
================================

We cloned the repository at commit 4d86eed into a new folder, linked its
``build`` to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record``
as a new user would. Make built both levels from the RTL to GDS, ran the
project checks after their self-tests and the routed-netlist equivalence with
its self-test, and then the sign-off command on the tile and on the array,
one after the other, at ``-j 8``. The whole run took 90 minutes, while other
jobs shared the machine for much of it. Both layouts were byte-identical in
their final reports to those of runs tile_route_5 and array_route_5.

.. code-block:: text

   SIGNOFF PASS sod_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sod_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the figures of both levels to runs/signoff.csv, which
is committed with this record, so a later run is compared with them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sod_tile
     - sod_array
   * - setup at SS, func
     - +38.9 ps (``scan_in[7]`` to a chain head)
     - +131.6 ps (histogram decode to count)
   * - hold at FF, func
     - +4.6 ps (a scan hop in the metric store)
     - +4.6 ps (``top_reset_q`` to the level table)
   * - port skew at SS, clk
     - 9.9 ps of 47.6
     - 39.9 ps of 47.6
   * - static IR drop
     - 0.13% of 1%
     - 1.32% of 2%
   * - power on the workload at TT
     - 5.30 mW
     - 89.2 mW, 84.9 of it in the tiles
   * - die
     - 30.348 x 188.460 um, 5,719 um2 of 5,720
     - 542.16 x 194.40 um, 105,396 um2 of 105,630
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - router and kit DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The DRC deck ran on 36 of the tile's 76 windows, as the command draws them,
and LVS traced the metal to the cells' pins, since ASAP7 has no LVS deck.

Before this run
---------------

A full run of the array on the same layouts at commit 882875b, before the
last bench changes, failed four checks:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail final/test=ties: fails from seed2: %Error: sod_engine_control.sv:328: Assertion
         failed in sod_array_tb.dut.u_u_tile[0].u_control.slot_in_use
   FAIL  levels       0 of 1 items passed
   FAIL  goals        3 of 4 items passed
         fail pending/die_area_um2: nothing fails under the pending row sod_array:goals:die_area_um2
   FAIL  record       13 of 18 items passed

In the array's netlist the tiles' ``rst`` comes from a flop of the top's
scan chain. During the scan check that opens the ties run, the chains carry
random data until the pattern reaches that flop, and with the stitch order of
runs/flow_hold_1.rst it now sits late enough in its chain for ``rst`` to stay
high four cycles. That started the tile's simulation checks on a state that
the chains had scrambled. The checks now restart only after ``scan_en``
falls (commit c08067c, simulation code alone), and the run from random start
2 passed. The levels failure came from running the array without the tile's
own run beside it, which ``make signoff`` provides. The goals failure said
that the die-area row in signoff/pending was no longer needed, and the row
went, with the utilization row. The record failure was the move of the
figures that this run then recorded.

Not run: the release bars (``--release``) and ``make handoff``.
