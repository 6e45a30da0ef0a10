Tile placement with fence growth
================================

The first placed tile missed the clock by 324 ps. The placer's own sizing was
off, because fences close their rows to cells of no group and we feared that
its new buffers would be carried out of the engines. Its worst paths ran from
the sample slots to the branch-metric difference registers through unsized
xp33 cells with slews of 150 to 220 ps.

With the placer's repairs on, and the unnamed logic of each engine grown into
its fence by connectivity (40 passes, all regions judged against the pass
before), the worst slack came to -122 ps and the total fell by a factor of 40.
Two passes of growth left the LLR logic outside its fence and gave -485 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - tile_place_1
     - -323.5
     - -131264
     - 67.0%
   * - tile_place_2
     - -122.1
     - -2976
     - 68.5%

The remaining worst paths are logic depth in the RTL::

  u_control.g_half[0].g_chain.g_slot[1].bd[6] -> g_engine[0].u_engine.u_backward.u_branch_metric.difference[96]   -122.1
  u_control.g_half[0].g_chain.g_slot[1].fw[5]  -> g_engine[0].u_engine.u_warm_forward.u_branch_metric.difference[89]

About 23 levels: the window symbol select over the slot, then the
difference to the level, in one cycle. A register after the select would
take it. Hold and the clock tree were not judged at this stage.
