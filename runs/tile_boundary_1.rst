Tile boundary: straight wires, flat timing in both modes, views against flat
============================================================================

The 16 tiles of sod_array stand in one row at y 2.160 um, 32.400 um apart,
so a channel of 2.052 um separates each tile's east edge from the next one's
west edge. Every chain signal crosses that channel from a pin ``*_out_*`` of
``u_tile[k]`` to its twin ``*_in_*`` of ``u_tile[k+1]``. We checked that each
of these crossings is one straight M4 wire, timed every hop flat in both
modes, and compared the tile's Liberty views with flat timing.

The figures come from the final layouts of commit cafd076, the one that keeps
edge pins inside the die, rebuilt with ``make finish-tile finish-array``, and
from ``make checks`` with the checks of this record (all 16 checks pass,
6 min 46 s). The release run signs off these same layouts. Commands::

    python3 checks/tile_wires.py [--self-test]
    TIMER="$(PNR_TIMER_RUN)" checks/timing.sh flat_timing SS|FF [shift]
    TIMER="$(PNR_TIMER_RUN)" checks/timing.sh view_timing SS|TT|FF
    make checks

Every timer run had four threads.

Wires between the tiles
-----------------------

``checks/tile_wires.py`` reads ``build/sod_array/pnr/final.def``, the tile
abstract and the PINS of ``build/sod_tile/pnr/final.def``, which agree on all
598 east and 598 west pins. Each east pin has its twin on the west edge at the
same height, and every hop is a two-pin net routed as one M4 segment::

    - _10447_ ( u_tile\[4\] smp_in_data[5] ) ( u_tile\[3\] smp_out_data[5] ) + USE SIGNAL
      + ROUTED M4 ( 133137 187260 ) ( 135228 * ) ;

.. list-table::
   :header-rows: 1

   * - hops
     - sample
     - LLR
     - scan
     - nets
     - straight
   * - each of the 15 (``u_tile[0] -> u_tile[1]`` to ``u_tile[14] -> u_tile[15]``)
     - 197
     - 385
     - 16
     - 598
     - 598
   * - all
     - 2,955
     - 5,775
     - 240
     - 8,970
     - 8,970

The check passed. The 1,196 nets from the west pins of ``u_tile[0]`` and the
east pins of ``u_tile[15]`` go to the top and are not judged, and 68 nets join
the north pins of several tiles (``clk``, ``rst``, ``scan_en``, the update
bus). Its self-test fails, each for its own reason, on a jogged wire, a via,
a wire on M6, a net to the tile after next, a missing net, a buffer on the
hop, an unreadable routing statement, a west pin moved up 1 um, an abstract
that differs from the tile DEF and a missing tile DEF.

Flat timing
-----------

``checks/flat_timing.tcl`` takes the mode (``func`` or ``shift``, read from
``constraints/sod_array.MODE.sdc``) and the corner. Both netlists, the top's
SPEF and the tile's SPEF on each of the 16 instances are read. Endpoints are
counted over the 15 hops, and each hop has exactly as many endpoints as the
next tile has chain inputs (197, 385 and 16). Every path between tiles meets
setup at SS and hold at FF in both modes.

.. list-table::
   :header-rows: 1

   * - mode, check
     - paths
     - endpoints
     - worst slack
     - worst path
   * - func, setup at SS
     - top -> ``u_tile[0]``
     - 225
     - +203.6 ps
     - ``u_level_table.level_index_q[0]`` -> ``u_tile[0]/level_index_q[0]``
   * -
     - sample
     - 2,955
     - +543.7 ps
     - ``u_tile[11]/u_capture.smp_out_data[27]`` -> same flop of ``u_tile[12]``
   * -
     - LLR
     - 5,775
     - +536.7 ps
     - ``u_tile[11]/u_reorder.llr_out_data[227]`` -> same flop of ``u_tile[12]``
   * -
     - scan
     - 240
     - +169.2 ps
     - ``u_tile[11]/g_lockup[11]`` latch -> ``u_tile[12]/u_capture.smp_out_tag[2]/SI``
   * -
     - ``u_tile[15]`` -> top
     - 401
     - +55.7 ps
     - ``u_tile[15]/g_lockup[2]`` latch -> ``scan_out[2]``
   * - func, hold at FF
     - top -> ``u_tile[0]``
     - 225
     - +12.7 ps
     - ``scan_in[9]`` -> ``u_tile[0]/...g_slot[2].fw[1]/SI``
   * -
     - sample
     - 2,955
     - +60.8 ps
     - ``u_tile[7]/u_capture.smp_out_data[1]`` -> same flop of ``u_tile[8]``
   * -
     - LLR
     - 5,775
     - +59.3 ps
     - ``u_tile[7]/u_reorder.llr_out_data[375]`` -> same flop of ``u_tile[8]``
   * -
     - scan
     - 240
     - +505.1 ps
     - ``u_tile[3]/g_lockup[9]`` latch -> ``u_tile[4]/...g_slot[2].fw[1]/SI``
   * -
     - ``u_tile[15]`` -> top
     - 401
     - +20.1 ps
     - ``u_tile[15]/u_reorder.llr_out_data[381]`` -> ``u_east_port.word_llr_q[381]``
   * - shift, setup at SS
     - top -> ``u_tile[0]``
     - 225
     - +3,757.3 ps
     - ``scan_in[11]`` -> ``u_tile[0]/u_capture.smp_out_tag[2]/SI``
   * -
     - sample
     - 2,955
     - +4,591.7 ps
     - as in func
   * -
     - LLR
     - 5,775
     - +4,584.7 ps
     - as in func
   * -
     - scan
     - 240
     - +2,193.2 ps
     - as in func
   * -
     - ``u_tile[15]`` -> top
     - 401
     - +1,279.7 ps
     - ``u_tile[15]/g_lockup[2]`` latch -> ``scan_out[2]``
   * - shift, hold at FF
     - top -> ``u_tile[0]``
     - 225
     - +12.7 ps
     - as in func
   * -
     - sample
     - 2,955
     - +60.8 ps
     - as in func
   * -
     - LLR
     - 5,775
     - +59.3 ps
     - as in func
   * -
     - scan
     - 240
     - +2,529.1 ps
     - ``u_tile[3]/g_lockup[9]`` latch -> ``u_tile[4]/...g_slot[2].fw[1]/SI``
   * -
     - ``u_tile[15]`` -> top
     - 401
     - +20.1 ps
     - as in func

In shift mode the sample and LLR hops are still timed, and their hold is the
same as in func, since the minimum input delays and the clock tree do not
change. The scan hops keep about half a period of hold margin behind the
lock-up latches. The chain hops' hold of about 60 ps is bound by tiles 3 to 4
and 7 to 8, where the trunk's branches meet. The neighbour skew at the tile
``clk`` pins is at most 12.1 ps at SS and 8.6 ps at FF (``clock_skew``), within
the 15 ps of the chain hold budget.

Against the layouts before the edge-pin change (commit bdaef20), the flat
figures moved as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - bdaef20
     - cafd076
   * - worst setup at SS, func (``u_tile[15]`` -> ``scan_out[2]``)
     - +72.4 ps
     - +55.7 ps
   * - worst hold at FF, func (``scan_in`` -> ``u_tile[0]``)
     - +11.8 ps
     - +12.7 ps
   * - chain hop hold at FF, sample / LLR
     - +53.8 / +50.3 ps
     - +60.8 / +59.3 ps
   * - skew at SS, tile / array
     - 28.1 / 111.3 ps
     - 42.6 / 102.5 ps

Liberty views against flat timing
---------------------------------

``checks/view_timing.tcl`` times the top netlist with ``sod_tile_CORNER.lib``
for the tiles and the top's SPEF, in func mode, and flat timing of the same
corner, each in a session of its own. On each chain hop kind the view may read
at most 2.0 ps better than flat. We set that bound after a first run with it
out of reach: on every hop the view read between 51 ps worse and 0.3 ps better
than flat.

.. list-table::
   :header-rows: 1

   * - corner, check
     - hop kind
     - view
     - flat
     - view - flat
     - result
   * - SS, setup
     - sample
     - +541.5 ps
     - +543.7 ps
     - -2.2 ps
     - pass
   * -
     - LLR
     - +485.8 ps
     - +536.7 ps
     - -50.9 ps
     - pass
   * -
     - scan
     - +168.7 ps
     - +169.2 ps
     - -0.5 ps
     - pass
   * - TT, setup
     - sample
     - +658.7 ps
     - +661.0 ps
     - -2.3 ps
     - pass
   * -
     - LLR
     - +614.7 ps
     - +658.5 ps
     - -43.8 ps
     - pass
   * -
     - scan
     - +252.2 ps
     - +252.5 ps
     - -0.3 ps
     - pass
   * - TT, hold
     - sample
     - +92.5 ps
     - +92.7 ps
     - -0.2 ps
     - pass
   * -
     - LLR
     - +92.9 ps
     - +92.6 ps
     - +0.3 ps
     - pass
   * -
     - scan
     - +524.9 ps
     - +525.0 ps
     - -0.1 ps
     - pass
   * - FF, hold
     - sample
     - +60.7 ps
     - +60.8 ps
     - -0.1 ps
     - pass
   * -
     - LLR
     - +59.5 ps
     - +59.3 ps
     - +0.2 ps
     - pass
   * -
     - scan
     - +505.0 ps
     - +505.1 ps
     - -0.1 ps
     - pass

The views model the data hops within 2.3 ps and the hold of every hop within
0.3 ps. The LLR setup reads 44 to 51 ps worse with the view than flat, on
``llr_out_valid`` into ``llr_in_valid``. That is pessimistic and safe, and we
left it.

The paths between the ports and the end tiles are printed but not judged,
because the two sessions time them against different references. The top's
SDC counts the port budgets from the mean clock arrival at the registers the
timer sees (``at_mean_arrival``). With the view these are the top's flops and
the 16 tile clock pins, so the mean is later::

    mean clock arrival of the port budgets: view clk 429.8 ps, flat clk 396.5 ps   (SS)
    mean clock arrival of the port budgets: view clk 320.6 ps, flat clk 306.3 ps   (TT)
    mean clock arrival of the port budgets: view clk 259.1 ps, flat clk 256.1 ps   (FF)

On those paths the view reads setup from ``u_tile[15]`` to ``scan_out`` 33.2 ps
better at SS and 7.1 ps at TT, and hold from ``scan_in`` into ``u_tile[0]``
15.8 ps better at TT and 4.6 ps at FF. Sign-off of the array times the tiles by
their views, so its port slack is that much optimistic against flat timing.
The flat figures (+55.7 ps and +12.7 ps) are the ones to trust, and the
integration notes give the flat reference.

Self-tests: the flat timing check passes shift mode at 5,000 ps and TT, and
fails shift mode at 20 ps, an unknown mode and a false path that hides one
hop's sample endpoint. The view check passes a view slower than the tile and
fails a view 300 ps optimistic, a missing view and a missing tile SPEF.

Not checked
-----------

The views are written in func mode only, so the view was not compared in
shift mode. The comparison takes the worst slack of each hop and chain, not
each endpoint, so a single endpoint that is optimistic under a worse one on
the same hop would go unseen. The shape of the nets from ``u_tile[0]``'s west
pins and ``u_tile[15]``'s east pins to the top was not checked. Flat timing
at TT ran only inside ``view_timing`` and in func mode.
