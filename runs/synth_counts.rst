First synthesis cell counts
===========================

We synthesized both levels at SS (LVT and SLVT, 0.63 V, 100 C) with the
functional constraints, once with the planned two engines per tile and once
with one, and took the total as 16 tiles plus the top. The top was built with
``sod_tile`` as a black box, so its figures hold the top's own cells only.

The source was commit 50f4a4a with the top-level RTL not yet committed
(``sod_array``, ``sod_command_crossing``, ``sod_east_port``, ``sod_histogram``,
``sod_level_table``, ``sod_reg_port``, ``sod_reset_sync``, ``sod_west_port``).
The SHA-256 of ``cat rtl/*.sv`` (files in name order) was
``83279e45192c92e0...``. The command was ``make -j2 counts``, which builds the
one-engine variant from a copy of the package in the build folder and leaves
``rtl/`` as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ENGINES = 2
     - ENGINES = 1
   * - cells per tile
     - 20,765
     - 13,770
   * - cells of the top
     - 18,353
     - 18,766
   * - total (16 x tile + top)
     - 350,593
     - 239,086
   * - cell area, total (um2)
     - 48,213
     - 33,992
   * - flops, total
     - 83,328
     - 65,392
   * - flops per tile
     - 4,890
     - 3,769
   * - SLVT share, tile / total
     - 12.0% / 11.4%
     - 11.5% / 10.7%
   * - worst slack by the synthesis estimate, tile / top (ps)
     - +2 / +5
     - +4 / +8
   * - worst setup slack in the router's timer, ideal clocks, no wires, tile (ps)
     - +9.9
     - not run
   * - worst hold slack before repair, tile / array (ps)
     - -27.5 / -15.0
     - not run

The estimate counts wires, the clock tree and the buffers that layout adds. The
plain timing of the netlist is far lower (tile -262 ps, top -71 ps), because
high-fanout nets such as the select of the forward recursion are left
unbuffered for layout. The SLVT share stays well under the 28% limit without a
cap, since synthesis takes SLVT only on the late paths.

At two engines the tile lies 9% over the first-cut estimate of 19,000 cells
and the top 24% under its estimate of 24,000, so the total is 7% over the
planned 328,000 placed cells before repair. Both levels stay within the
planned sizes of the sign-off limits (38,000 cells for the tile, 48,000 for
the top). The one-engine build cannot sign off, as the specification says, and
serves only this count.

Timing
------

The latest paths of the two-engine build, as the synthesis log gives them:

::

   sod_tile:  FLOW-040 20765 cells, 4906 of them registers, area 2848.8;
              the clock of 952 ps is met with 2 ps to spare
              latest path g_engine[1].u_engine.store_read_index[1] to
              g_engine[1].u_engine.u_llr.sum[14][8]
   sod_array: FLOW-040 18369 cells, 5090 of them registers, area 2632.3;
              the clock of 952 ps is met with 5 ps to spare
              latest path u_histogram.sum_valid_q to u_histogram.bin_carry_q[26]

In the router's timer the tile's worst path is the forward recursion loop, from
``u_forward.u_branch_metric.step_first`` to ``u_forward.state[19]``, at +9.9 ps.
The hold misses are on the chain inputs of the tile and on short flop-to-flop
paths, which the layout repairs.

On an earlier state of the tile RTL the first run missed the clock by 54 ps,
with its latest path from a lock-up latch to ``scan_out``. Before stitching the
latches join ``scan_in`` straight to ``scan_out``, a path that the layout does
not have. Synthesis now leaves the scan ports out of its timing:

.. list-table::
   :header-rows: 1

   * - tile run
     - latest path
     - slack by the estimate
   * - scan ports timed
     - ``g_lockup[0].u_lockup.u_latch/Q`` to ``scan_out[0]``
     - -54 ps
   * - scan ports left out
     - inside the engines
     - +2 ps

Checks
------

The equivalence checker proved both netlists equal to the RTL (tile with
``clk``, array with both clocks, the control rule off and the 16 tiles compared
at their pins). The constraint check passed in both modes of both levels,
with all 14 exceptions of the array covering paths. Read with a misspelt bin
pattern (``u_histogram.bin_lo_q*``), it failed as it should::

   FAIL get_cells u_histogram.bin_lo_q* matches nothing
   SDC CHECK FAIL

Synthesis stops on the same pattern, because the stage fails on any constraint
that the synthesizer could not apply::

   Warning: [SDC-002] constraints/sod_array.func.sdc:122: get_cells: nothing is named u_histogram.bin_lo_q*
   a constraint of sod_array was not applied

The early sign-off run passed (SIGNOFF PARTIAL) on both netlists only with
port entries for the tile's budgets, for the top's scan ports in functional
mode and for the driver and load of the other ports, which the limits lack.
Without them its ``sdc`` check fails on every such port.

Not checked: the one-engine netlists were neither timed in the router nor
proved, and no figure here has placement, wires or a clock tree.

Recount at commit 3009d09
-----------------------

The histogram now registers clamped magnitudes rather than the one-hot
decode, and warm-ups with a missing neighbour do not run. The same command
(``make counts``, into a separate build folder) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ENGINES = 2
     - ENGINES = 1
   * - cells per tile
     - 20,590
     - 13,721
   * - cells of the top
     - 17,042
     - 17,087
   * - total (16 x tile + top)
     - 346,482
     - 236,623
   * - cell area, total (um2)
     - 47,673
     - 33,534
   * - flops, total
     - 81,602
     - 63,666
   * - SLVT share, total
     - 10.2%
     - 10.3%

Two engines come nearest the planned 328,000 cells (5.6% over, against
28% under with one), so ``ENGINES`` stays at 2. The specification's planned
sizes now read 20,600 cells a tile and 17,000 in the top.
