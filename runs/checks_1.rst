Project checks on the final layouts
===================================

``make checks`` ran every project check on the final layouts of commit
6361fc6, after each check's self-test had failed on its own bad inputs. It
took 5 minutes 20 seconds, most of it the reset and scan shift simulations.
The logs are in ``build/checks/logs/``.

The first run on these layouts failed the hold-cell limit at the top (8.23%),
which the final layout run fixed (runs/final_layout_1.rst).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - measured
     - result
   * - floorplan, tile utilization
     - 62 to 70%, target 68%
     - 67.8%
     - pass
   * - floorplan, top utilization
     - 62 to 70%, target 66%
     - 54.6%
     - listed miss (signoff/pending)
   * - Vt share
     - SLVT at most 28%
     - tile 4.5%, top 6.4%, array 4.6%
     - pass
   * - hold cells
     - under 7% of cell area
     - tile 5.76%, top 5.67%
     - pass
   * - clock gating
     - 90% of flops
     - tile 96.8%, top 98.6%, array 96.8%
     - pass
   * - scan chains
     - at most 10,000 flops
     - 16 row chains of 4,880 to 4,896, top chains 3,065 (clk) and 297
       (cfg_clk)
     - pass
   * - reset from X
     - no X on control outputs
     - none; first word after 66 cycles, ID 0x534F4412
     - pass
   * - scan shift
     - every chain shifts
     - all 18 chains of the routed netlists
     - pass
   * - flat setup at SS
     - not negative
     - worst +77.8 ps (tile 15 to the top's scan_out)
     - pass
   * - flat hold at FF
     - not negative
     - worst +10.3 ps (tile 15 LLR to the east port)
     - pass
   * - skew inside a tile
     - 60 ps
     - at most 23.1 ps (SS), 20.0 ps (FF)
     - pass
   * - skew across the array
     - 120 ps
     - 100.5 ps (SS), 53.6 ps (FF)
     - pass

Flat timing reads both routed netlists, the top's SPEF and the tile's SPEF
once for each of the 16 instances, and times every path from the top into
tile 0, from each tile to the next and from tile 15 to the top, one corner a
session (13 s each in the router's timer). The array's skew is set by the
level-table broadcast registers at the middle of the strip, whose clock
arrives last (489.3 ps at SS), against the earliest tile flops (388.7 ps).

Equivalence of the routed netlists (``make equiv-final``) proved both levels
equal to their RTL, and its self-test found the one changed gate in each.
