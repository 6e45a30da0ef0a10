Tile routing: fences released after placement
=============================================

The first global route of the tile after the tree stopped with overflow on
the two vertical layers::

  [ERROR GRT-0116] Global routing finished with congestion.
  M3  61.29%  770     M5  58.58%  716     (total congestion 1487)
  [WARNING GRT-9012] ... 1300 gcell edges short of free tracks ... it is unlikely to close

The placed tile itself had 174 short edges, all at the lower edge of the
engine 0 fence (y 105 to 110 um) and the upper edge of the engine 1 fence.
The tree's buffers and the hold cells join no group, so the legalizer pushed
those of the engines out of the fences, and 458 clock buffers stood in two
rows along the fence edges (4,819 short edges). Moving each buffer to the
middle of its loads and adding the repair cells to the fence of their loads
brought that to 1,300. The fences were then too full to take more hold cells
(RSZ-9913, DPL-0036, 310 sites short).

Fix
---

The clock tree stage removes the groups, and so the fence membership, but
keeps the regions in the DEF, and runs one pass of routability-driven
incremental placement before the tree. The engines stay in their halves and
the chain registers at their edges; the floorplan check still finds both
engine regions.

.. list-table::
   :header-rows: 1

   * - tree stage
     - short gcell edges
     - global-route overflow
     - hold cells
   * - fences kept, buffers at the fence edges
     - 4,819
     - fails
     - 2,933
   * - fences kept, buffers centred on their loads
     - 1,300
     - fails
     - 2,415
   * - fences released, routability pass (final)
     - 0
     - 0
     - 1,882

Results of the final run (M2 to M6 signals, M4 to M6 clock):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - runtime
   * - after the tree (placement wires)
     - +39.1
     - +128.7
     - +9.8
     - +5.4
     - 8 s
   * - global route
     - +22.0
     - +126.5
     - +13.9
     - +2.4
     -
   * - repaired on global routes
     - +20.2
     - +126.5
     - +13.9
     - +5.0
     -
   * - detailed route, extracted
     - +33.8
     - +126.8
     - +16.1
     - +4.2
     - 8 s

Detailed routing ended with 0 violations. check_drc and check_wiring were
seen to count a layout with three flops moved off their wires (46 violations,
85 faults). The kit has no antenna rules, so the antenna count of 0 proves
nothing. Fill, the final checks, DEF and netlist take 2 s, the GDS merge 4 s
and each view 2 to 3 s. The cell area is 3,704 um2, 74.4% of the own core,
over the 70% that the floorplan check allows placement.

Sign-off on the routed tile (`--only slack,electrical,clocks`) passed all
three groups, with setup +37.7 ps and hold +4.1 ps. Its electrical check had
first failed on 18 ports with no buffer or inverter on their net
(llr_in_valid, smp_in_valid and the 16 scan_out pins behind their lock-up
latches), which the tree stage now buffers after hold repair. The rest of
sign-off (drc, lvs, routing, power and the others) was not run.
