Tile views against flat timing in shift mode
============================================

The top is signed off with the tile's Liberty views in place of the 16
routed tiles, so a view that reads better than flat timing on a chain hop
would hide a violation. ``checks/view_timing.tcl`` compared the two in func
mode only, because the views are made from the tile's func constraints, and
the shift mode was never looked at. The check now takes the mode like
``flat_timing.tcl`` does and runs both sessions in it, with
``constraints/sod_array.shift.sdc`` for the top. The bound stays at 2.0 ps.

The layouts are those of the release (commit ba4d4af), with the views
``build/sod_tile/pnr/views/sod_tile_{SS,TT,FF}.lib``. Commands, each timer
at four threads::

    TIMER="laypnr -threads 4 -no_init -no_splash -exit" checks/timing.sh view_timing SS|TT|FF [shift]
    TIMER="laypnr -threads 4 -no_init -no_splash -exit" checks/timing.sh view_timing --self-test

All six runs pass. From the shift run at SS::

    flat session: flat_timing: PASS (shift mode, setup at SS, SPEF, propagated clocks)
    view session: flat_timing: PASS (shift mode, setup at SS, tile view sod_tile_SS.lib, top SPEF, propagated clocks)
    setup sample              2955/2955    4589.5 ps   4591.7 ps      -2.2 ps    -2.1 ps u_tile[0] -> u_tile[1]  pass
    setup LLR                 5775/5775    4533.8 ps   4584.7 ps     -50.9 ps   -50.9 ps u_tile[11] -> u_tile[12] pass
    setup scan                 240/240     2192.7 ps   2193.2 ps      -0.5 ps    -0.4 ps u_tile[6] -> u_tile[7]  pass
    view_timing: PASS (shift mode at SS)

Results
-------

The view reads the same difference from flat timing on every hop kind in
both modes. The table gives the worst slack over the 15 hops in shift mode,
its difference from flat, the same difference in func, and the largest
difference on a single hop in shift (positive means the view is optimistic).

.. list-table::
   :header-rows: 1

   * - corner, check
     - hop kind
     - view, shift
     - flat, shift
     - view - flat, shift
     - view - flat, func
     - worst hop, shift
   * - SS, setup
     - sample
     - +4,589.5 ps
     - +4,591.7 ps
     - -2.2 ps
     - -2.2 ps
     - -2.1 ps
   * -
     - LLR
     - +4,533.8 ps
     - +4,584.7 ps
     - -50.9 ps
     - -50.9 ps
     - -50.9 ps
   * -
     - scan
     - +2,192.7 ps
     - +2,193.2 ps
     - -0.5 ps
     - -0.5 ps
     - -0.4 ps
   * - TT, setup
     - sample
     - +4,706.7 ps
     - +4,709.0 ps
     - -2.3 ps
     - -2.3 ps
     - -2.2 ps
   * -
     - LLR
     - +4,662.7 ps
     - +4,706.5 ps
     - -43.8 ps
     - -43.8 ps
     - -43.8 ps
   * -
     - scan
     - +2,276.2 ps
     - +2,276.5 ps
     - -0.3 ps
     - -0.3 ps
     - -0.2 ps
   * - TT, hold
     - sample
     - +92.5 ps
     - +92.7 ps
     - -0.2 ps
     - -0.2 ps
     - -0.2 ps
   * -
     - LLR
     - +92.9 ps
     - +92.6 ps
     - +0.3 ps
     - +0.3 ps
     - +0.3 ps
   * -
     - scan
     - +2,548.9 ps
     - +2,549.0 ps
     - -0.1 ps
     - -0.1 ps
     - +0.0 ps
   * - FF, hold
     - sample
     - +60.7 ps
     - +60.8 ps
     - -0.1 ps
     - -0.1 ps
     - +0.0 ps
   * -
     - LLR
     - +59.5 ps
     - +59.3 ps
     - +0.2 ps
     - +0.2 ps
     - +0.3 ps
   * -
     - scan
     - +2,529.0 ps
     - +2,529.1 ps
     - -0.1 ps
     - -0.1 ps
     - +0.0 ps

This is what we expected. The kit's scan flops time both D and SI whatever
``scan_en`` is, and ``scan_en`` at 1 opens the clock gates without moving a
clock arrival (the mean arrival of the port budgets is 429.8 ps with the view
and 396.5 ps flat at SS in both modes). A hop therefore has the same paths and
the same clock skew in shift, and only the period and the scan hops' half
cycle behind the lock-up latch change. The LLR hops read up to 51 ps worse in
the view, as in func, so the view is pessimistic there.

The paths into ``u_tile[0]`` and out of ``u_tile[15]`` are printed and not
judged, since their port budgets count from different mean arrivals in the
two sessions. At SS the entry reads 32.7 ps worse in the view in shift
against 3.0 ps in func. In shift the worst entry path starts at ``scan_in[11]``,
whose budget moves with the 33.3 ps later mean arrival, while in func it starts
at a level-table register of the top, which does not.

Changes to the check
--------------------

``view_timing.tcl`` takes ``MODE`` (``func`` or ``shift``), hands it to both
sessions and names their logs ``view_timing_MODE_CORNER_flat.log`` and
``..._view.log``. ``make checks`` runs it in shift at SS, TT and FF as well.
The views folder can be given as ``TILE_VIEWS`` (``TILE_LIB`` still names one
file), next to the existing ``TILE_NETLIST``, ``TILE_SPEF``,
``ARRAY_NETLIST``, ``ARRAY_SPEF`` and ``SDC``, and each session prints the
files it read. A second tile layout in another build folder can then be
compared without editing the script. The check reads no DEF.

The self-test grew from 4 to 11 cases, all as expected. The new ones pass a
pessimistic view in shift mode and a views folder given by ``TILE_VIEWS``, and
fail on a view 300 ps optimistic in shift at SS and at FF
(``optimistic by more than 2.0 ps on 3 chain hop kinds in shift mode``), a
missing shift SDC, ``MODE=test`` and a views folder without the corner's
file. The self-tests of ``flat_timing`` (8 cases) and ``clock_skew``
(3 cases), which share the session script, still pass.

Not checked
-----------

The view is still made in func mode, with ``scan_en`` at 0 in the tile. The
comparison covers the worst path of each hop kind, not every path. The whole
of ``make checks`` was not run, so the new lines were run one by one as above,
and its time of 7 minutes was not measured again. The three shift runs add
about a minute.
