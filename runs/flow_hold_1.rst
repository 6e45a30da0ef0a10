Hold margins of both levels: scan order by clock gate, delay cells for hold alone
=================================================================================

These runs rebuilt both levels (``make synth place route finish-tile
finish-array``, about 2 minutes for both) from the working tree on top of
commit 25615d5, with the changes below uncommitted. Synthesis did not run
again; every layout stage of both levels did, since both changes are in
flow/common. Runs tile_hold_1 and array_hold_1 have the first change alone,
tile_hold_2 and array_hold_2 both (the same figures came out twice).

Top hold: why the short scan hops needed hold cells
---------------------------------------------------

The top's last hold miss was a scan hop from one flop to the next in the east
column, where the histogram and the east port stand (2,604 of the clk chain's
3,065 flops, behind five clock gates)::

   264.6  264.6   clock network delay (propagated)
     0.0  264.6 ^ u_histogram.decode_q[33]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    30.6  295.2 v u_histogram.decode_q[33]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     0.4  295.6 v u_histogram.bin_high_q[68]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   301.8  301.8   clock network delay (propagated)
     8.0  309.8   clock uncertainty
   -20.0  289.8   clock reconvergence pessimism
            0.6   slack (MET)

decode_q is behind ``u_histogram.u_decode_gate`` and bin_high_q behind
``u_histogram.u_bin_gate``. Both clocks arrive near 264 ps at FF, but their
paths part above the gates, so the late derate puts the capture clock 37 ps
after the early launch clock and the common part gives back only 20 ps. The
hop itself is 3 um and 0.4 ps. The extracted repair put one cell there in
each of its four rounds, and each time the router left it open and the round
was taken back::

  Violations left: 1 Open.
    1 at ( 534.04 169.16 ) - ( 534.04 169.16 ): more nets than tracks
  [INFO RCX-0953] The route left 1 more violation(s). Round these, 2 cell(s) are put back as they were, with their wires; 0 stay changed.

The stitching ordered each band by place alone (columns of 2.16 um, up and
down). The placer mixes the five gates' flops in the east column, so the
order crossed from one gate's branch to another's at 617 of the column's
2,604 hops. Counted on the committed layout, with the launch flop traced back
through hold cells, these crossings held 367 of the column's 382 scan hops
with a hold cell (373 cells); the 1,987 hops within one gate held 15. The
tile showed the same: 884 of its 968 scan hops with a hold cell crossed gates
(1,997 crossings in 4,874 hops). So the hold cells of short scan hops fall
where flops of several gates are densest, and in the top that is the east
column, 71% full and 87% counting the one free site that the route stage pads
beside every cell.

The column's fill and the padding were left as they are: the column is sized
for 70% (east_target) and a wider one would widen a die that already misses
its area goal, and the padding is what routed the north strip clean
(runs/array_route_1.rst).

Fix: the stitching (flow/common/scan.tcl) groups each band's flops by the
clock gate nearest their clock pin, found by query through the clock net
(``clock_gate``), orders each gate's flops in the same boustrophedon, and
joins the groups from the head on, always to the group with an end nearest
the chain's current end. The head and tail flops and the band split are as
before. On the final layout the crossings fell to 5 in the east column (18
in the whole top chain, and 260 in the tile, whose 16 bands share its 102
gates); scan hops with a hold cell fell to 61 in the east column and 142 in
the tile. The east
column's scan wiring grew from 4,430 to 6,910 um, the tile's stayed at
11,000 um. With that alone the top's extracted hold was +4.7 ps at FF and the
routed repair had nothing left to do.

Tile setup: what bounds the routed paths
----------------------------------------

The 17 ps fall is sign-off's: +51.0 ps at SS on the first layout (9b05407)
and +34.1 ps on the final one, while the flow's own figure went from +35.1 to
+37.2 ps. Sign-off's slack group, run again here on the committed final
layout, names the chain head of scan_in[15]::

  setup/func/SS 0.034084 ns (at least 0), scan_in[15] to u_capture.smp_out_tag[3]$_DFF_P_/SI

That path has the SDC's 712 ps input budget and two HB3 hold cells (57 and
63 ps at SS), which hold at FF needs only in part (+17.5 ps of hold slack
there, against the 5 ps margin). The first layout's database is not at hand,
so its paths were not compared.

On the committed final database, report_checks at SS of the 400 worst
endpoints (one path each), grouped, gives for the 50 worst:

.. list-table::
   :header-rows: 1

   * - group (start -> end)
     - paths
     - worst (ps)
     - cells, cell delay / wire delay (ps)
     - launch / capture clock (ps)
   * - u_llr -> u_llr (sum to minimum_q)
     - 25
     - +37.2
     - 23, 820 / 3.9
     - 241.0 / 198.1, CRPR +17.0
   * - scan_in ports -> chain heads (u_capture, u_control)
     - 4
     - +40.5
     - 2 hold cells, 119 / 0.2
     - 227.0 / 192.5 to 198.5
   * - u_store -> u_llr
     - 8
     - +45.3
     - 22, 826 / 13.0
     - 232.1 / 205.2, CRPR +11.6
   * - engine control -> u_llr
     - 5
     - +46.0
     - 25, 830 / 11.0
     - 233.1 / 205.7
   * - warm-up branch metric -> warm-up state
     - 7
     - +46.2
     - 17 to 18, 820 / 4.5 to 10
     - 227 / 195 to 205

No path of the 50 crosses from one engine fence to the other: 42 stay in one
engine's fence, 4 touch the band beside engine 1, and the 4 from scan ports
stay in the west chain strip. Wires give 6.3 ps of 772 ps on average (under
1%). The register paths are bound by logic depth (20 to 25 cells, about
800 ps of the 952 ps period) and by the clock: the launch flops (on the sum,
store and branch gates) see the clock 35 ps later than the capture flops (on
the minimum gate), of which CRPR gives back 13 ps.

The same 56 worst register paths, timed at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ps)
     - data path (ps)
     - clock, launch - capture - CRPR (ps)
     - HB cells on the paths
   * - placed
     - +112.3
     - 782.8
     - ideal
     - 0
   * - after the tree
     - +66.0
     - 808.7
     - 23.0
     - 13
   * - routed (final)
     - +49.1
     - 827.4
     - 21.5
     - 27

From the tree to the final layout these paths lost 17 ps, in cell delay, not
wires (7 ps), and the delay cells on them doubled. Every one of the 27 is a
``rebuffer`` cell of setup repair, 47 to 81 ps each at SS, one on each of 27
of the 60 worst paths, such as the third (u_llr sum[5][5] to
minimum_q[2][0], +41.0 ps)::

   33.17  992.02 v _24783_/Y (AO21x1_ASAP7_75t_L)
   47.00 1039.08 v rebuffer2731/Y (HB1xp67_ASAP7_75t_L)
   34.05 1073.38 ^ _24786_/Y (OAI22xp33_ASAP7_75t_L)

The flow freed the HB delay cells for hold repair for the whole stage after
the tree and for the whole route stage, so setup repair and repair_design used
them as buffers: 451 of the tile's 2,944 HB cells and 516 of the top's 2,221
were rebuffer cells, and 169 of the top's were slew buffers, all counted as
hold cells by checks/hold_buffers.py.

Fix: flow/common/backend.tcl frees the HB cells only around each hold repair
(``repair_hold``, and the extracted round that repairs hold) and bars them
again after it; the route scripts of both levels no longer free them for the
stage. On the new layout the tile's 50 worst register paths carry no HB cell,
lose 6.6 ps from the tree to the final layout (was 17), and the worst of
them is +53.9 ps (u_llr, was +37.2 and +43.5 after the first fix alone). The
tile's worst path is still a chain head (scan_in[14] -> smp_out_tag[2]/SI,
+35.0 ps in the flow and +42.4 ps in sign-off), with two HB3 cells and +17.6 ps
of hold slack at FF: that bound is the SDC's input budget and the hold cells
the head hop gets, and was not changed.

Results
-------

``signoff ... --only slack`` ran on each layout (the committed one from a copy
of the tree). Hold cells are those of checks/hold_buffers.py.

.. list-table::
   :header-rows: 1

   * - figure
     - committed layout
     - scan order by gate
     - and HB cells for hold alone
   * - runs
     - tile_route_3, array_route_3
     - tile_hold_1, array_hold_1
     - tile_hold_2, array_hold_2
   * - tile setup SS / hold FF, flow (margin 4 ps)
     - +37.2 / +4.0 ps
     - +34.2 / +5.9 ps
     - +35.0 / +6.3 ps
   * - top setup SS / hold FF, flow (margin 2 ps)
     - +120.0 / +0.6 ps
     - +88.4 / +4.7 ps
     - +91.4 / +5.8 ps
   * - tile setup / hold, sign-off slack group
     - +34.1 / +3.7 ps
     - +41.5 / +4.3 ps
     - +42.4 / +5.8 ps
   * - top setup / hold, sign-off slack group
     - +132.2 / +3.6 ps
     - +102.7 / +6.1 ps
     - +123.3 / +7.0 ps
   * - tile hold cells
     - 2,948, 211.3 um2, 5.76%
     - 1,960, 155.6 um2, 4.31%
     - 1,446, 122.8 um2, 3.41%
   * - top hold cells
     - 2,221, 162.9 um2, 5.67%
     - 1,990, 150.5 um2, 5.29%
     - 1,438, 119.5 um2, 4.17%
   * - flat setup SS / hold FF (make checks)
     - +77.8 / +10.3 ps
     - +86.0 / +0.5 ps
     - +61.0 / +7.1 ps
   * - router DRC, wiring faults, overflow
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - utilization, tile / top
     - 67.8% / 54.6%
     - 66.7% / 54.1%
     - 66.6% / 54.5%

Final summaries (build/sod_*/pnr/reports/7_final_summary.txt)::

  sod_tile   SS setup_ps 35.0 tns_ps 0.0 hold_ps 11.1 hold_tns_ps 0.0
             FF setup_ps 128.0 tns_ps 0.0 hold_ps 6.3 hold_tns_ps 0.0
  sod_array  SS setup_ps 91.4 tns_ps 0.0 hold_ps 23.4 hold_tns_ps 0.0
             FF setup_ps 165.4 tns_ps 0.0 hold_ps 5.8 hold_tns_ps 0.0

The top's worst hold is now a register-port input on cfg_clk (reg_wdata[11],
+5.8 ps); its worst clk hold is a scan hop within one gate (+7.7 ps). Its
flow setup fell to +91.4 ps, on the lock-up latch to scan_out[16], whose
budget counts from the mean clock arrival (412 ps now, 438 before). In the
first run alone, flat hold fell to +0.5 ps on scan_in[1] into tile 0's chain
head; the final run has +7.1 ps there. ``make checks`` passed on the final
layouts (the top's utilization is the listed miss, 54.5%): scan chains of
4,880 to 4,896 flops through the tiles, top chains 3,065 and 297, all 18 shift.
``make equiv-final`` proved both routed netlists equal to their RTL.

Not run: the full sign-off of either level (only its slack group; DRC, LVS,
routing, power, IR, mutants, gatesim and record were not run), ``make ci``,
the routed-netlist equivalence self-test, and the pictures. The README's
figures were not updated. Narrower padding in the east column, a rebuilt
first layout (9b05407), and a smaller hold cell at the tile's chain heads were
not tried.

On the update-bus floorplan
---------------------------

The same two changes were then applied on top of commit 0c91d43 (giving
commit 27b5b1c), whose north strip is four rows high
(runs/array_update_1.rst). There the top's hold cells
had risen to 7.58% of its cell area, over the 7% limit, for the same reason:
the east column's scan hops between gates. With the changes (runs tile_route_5
and array_route_5):

.. list-table::
   :header-rows: 1

   * - figure
     - tile_route_4, array_route_4
     - tile_route_5, array_route_5
   * - tile setup SS / hold FF, flow
     - +33.5 / +5.2 ps
     - +28.8 / +4.7 ps
   * - top setup SS / hold FF, flow
     - +69.3 / +5.5 ps
     - +117.3 / +6.6 ps
   * - hold cells, tile / top
     - 5.38% / 7.58%
     - 3.38% / 3.98%
   * - utilization, tile / top
     - 67.9% / 68.2%
     - 66.8% / 67.7%
   * - flat setup SS / hold FF
     - not run
     - +72.4 / +11.8 ps
   * - skew across the array, SS / FF
     - 98.6 / 39.7 ps
     - 111.3 / 58.1 ps

``make checks`` passed on these layouts. The array's skew rose by 13 ps at SS,
its latest flop now being in the histogram; it stays 9 ps under the 120 ps
limit.
