Top routing: tile abstract inside its outline
=============================================

The top's first detailed route left 636 violations, and check_drc counted
1,219, nearly all shorts along the tiles' north edge::

  Violations left: 607 Short on M1, 26 Short on M2, 3 Metal Spacing on M1.
  violation type: Short  srcs: net:VSS inst:u_tile\[0\]
  bbox = (5.5740, 173.3310) - (36.0060, 173.3490) on Layer M1

write_abstract_lef -bloat_occupied_layers blocks each layer 42 nm past the
tile's outline. On M1 and M2 that reached the top's rail at the bottom of the
north strip and the cells of its first row. The tile's own M1 and M2 end
0.58 um inside its north edge, since its core stops 0.54 um short of it.

Fix
---

The tile's finish stage clips every obstruction of its abstract to the
outline, and those of M1 and M2 to 0.1 um short of the north edge. The top
reads its placement from the DEF, since its database keeps the abstract that
placement read.

Two smaller items closed the route. The placed top had 253 short gcell edges
on M2 to M6 at the east end of the north strip beside tile 15, where the
register port's logic stands; with the fences released as in the tile, one
routability-driven placement pass took them to 0. Three shorts in the strip
above tiles 14 and 15 were left after 64 iterations, and in later runs three
to seven, which further detailed_route calls with other seeds and room beside
the clock buffers alone did not clear. One free site beside every cell of the
top, whose own rows are about half full, routed clean.

Sign-off then failed the electrical check on the scan_en tree (89 SE pins of
the level table at 331 ps against 320, and later the tiles' scan_en pins at
418 ps against 292) and on 8 ports without a buffer. The timer leaves the
slew of a net under case analysis unchecked, so repair_design now runs on
global routes with the case on scan_en taken off, and the stage counts slew
and load violations the same way (90 on the earlier layout, 0 now). The port
buffers are kept by dont_touch, since later repairs had removed some. A port
on registers alone gets none: with buffers on those too, the reg_wdata pins
at the north-east corner were left with opens that rerouting did not mend.
Sign-off's electrical check on the previous layout still listed rst_n and
cfg_rst_n, which meet only their synchronizers' first flops, and the final
layout was not signed off again.

.. list-table::
   :header-rows: 1

   * - run
     - global-route overflow
     - detailed-route violations (check_drc)
   * - placed top
     - 253 edges
     - not run
   * - routability pass, bloated abstract
     - 0
     - 1,219
   * - clipped abstract
     - 0
     - 0 (3 after the first call in one run)

Results of the final run (M2 to M7 signals, M4 to M7 clock):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - runtime
   * - after the tree
     - +38.5
     - +171.6
     - +24.0
     - +6.1
     - 8 s
   * - global route
     - -90.7
     - +154.0
     - +7.2
     - -1.5
     -
   * - repaired on global routes
     - +40.3
     - +154.0
     - +20.9
     - +6.4
     -
   * - detailed route, extracted
     - +68.4
     - +176.0
     - +21.2
     - +6.8
     - 19 s

Global routes over the tiles have only M7, so many top nets took long ways
and setup fell to -91 ps. repair_design buffered about 900 nets into the
tiles, and hold repair added about 1,800 cells, mostly in the west and east
columns beside tiles 0 and 15. The cell area is 2,951 um2 of own cells, 54.8%
of the top's own core. The GDS merges the tile's GDS; its merge found every cell and no
orphan.
