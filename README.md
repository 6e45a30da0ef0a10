# Gladex-SOD

Gladex-SOD is a soft-output sequence detector for a PAM4 lane share of an
optical module DSP, in ASAP7 at 1.05 GHz. It runs block-parallel max-log BCJR
over a one-tap ISI channel and turns 32 six-bit samples per clock into 64
six-bit LLRs per clock (33.6 GBd), with a fixed latency of 66 cycles. The
array is one row of 16 identical hardened tiles (`sod_tile`, two decoding
engines each) under a thin top level (`sod_array`) that holds the port
stages, a register port on its own clock, the level table and an
LLR-magnitude histogram. It has about 346,000 cells.

![Placed array: 16 tiles, the north strip and the east port column](doc/images/array_placed.png)

## Targets and results

Figures come from the runs named in runs/ at commit 6361fc6, on the final
layouts of both levels (runs/final_layout_1.rst). The RTL is frozen at commit
354335b. Both levels pass a full sign-off run (SIGNOFF PASS): the tile at
commit 6361fc6 and the array, on the same layouts, at commit 9285254.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 33.6 GBd (32 symbols a cycle at 0.952 ns) | 32 symbols a cycle, 33.6 GBd | sign-off bench check |
| latency | at most 72 cycles, equal for every word | 66 cycles for every word | sign-off bench check |
| bench against the model | every run bit for bit | 12 of 12 runs pass in 30 s, also on both netlists from random starts | `tb/run_bench.sh`, sign-off bench and gatesim checks |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off coverage check |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 26 / 19, array 26 / 17 (pass) | sign-off mutants check |
| cells | about 328,000 | 346,482 synthesized (20,590 a tile, 17,042 in the top); 421,948 placed | runs/synth_counts.rst, checks_1 |
| placed WNS at SS, func | at least -48 ps | tile +81.4 ps, top +91.8 ps | tile_place_8, array_place_19 |
| setup / hold, tile, sign-off | 0 / 0 ps | +34.1 ps at SS / +3.7 ps at FF | runs/tile_signoff_2.rst |
| setup / hold, top, sign-off | 0 / 0 ps | +132.2 ps at SS / +3.6 ps at FF, tiles by their views | runs/array_signoff_3.rst |
| flat setup / hold, tile to tile | 0 / 0 ps | +77.8 ps at SS / +10.3 ps at FF, every tile's SPEF | runs/checks_1.rst |
| router DRC, overflow, kit DRC, LVS | 0 | 0 at both levels; DRC and LVS pass | final_layout_1, sign-off drc and lvs |
| skew inside a tile | 60 ps | 23.6 ps (sign-off), at most 23.1 ps flat | tile_signoff_2, checks_1 |
| skew across the array | 120 ps | 100.5 ps at SS, 53.6 ps at FF, flat | runs/checks_1.rst |
| SLVT share | at most 28% of cells | tile 4.5%, top 6.4%, array 4.6% | checks_1 |
| hold buffers | under 7% of cell area | tile 5.76%, top 5.67% | checks_1 |
| flops behind clock gates | 90% | tile 96.8%, top 98.6% | checks_1 |
| scan chains | at most 10,000 flops | 16 row chains of 4,880 to 4,896, top chains 3,065 and 297; all 18 shift | checks_1 |
| tile utilization | 68% | 67.8% routed | tile_route_3 |
| top utilization | 66% over its own regions | 54.6% routed (open) | array_route_3 |
| channels | at most 10 um | 2.05 um, placement blockages | checks/floorplan_check.py |
| static IR drop | 1% tile, 2% top | tile 0.11%, top 1.24% | sign-off ir check |
| power | | tile 5.46 mW, array 91.6 mW on the bench workload at TT | sign-off power check |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | runs/tile_signoff_2.rst |
| array sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +132.2 ps at SS, hold +3.6 ps at FF, 91.6 mW) | runs/array_signoff_3.rst |

## Closed and open

Closed: the specification with its schedule, derived budgets and final
outlines, the interface, the review table (doc/design_review.rst), the
bit-exact model and its cases, the RTL of both levels at full size (frozen),
the testbench, constraints of both modes at both levels, synthesis, the
floorplans, scan swap and stitching, placement, clock trees, routing and GDS
of both levels, the tile's views at SS, TT and FF, each level's SPEF,
equivalence of the synthesized and routed netlists with the RTL, flat timing
and skew across the array, the project checks in checks/, and the hand-off
views.

Open, with its figure in signoff/pending: the top fills only 54.6% of its
own regions, since the north strip is sized by the level-table broadcast it
carries; three floorplans were tried.

Known weaknesses: seven mutants still survive the bench (runs/array_signoff_3.rst),
and the top's hold ends at +0.6 ps in the flow's own extraction (+3.6 ps in
sign-off), since one hold cell in the full east column does not route. The
sign-off DRC ran on 220 of the die's 1,100 windows, as the command draws them.

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests; the sign-off bench and coverage checks of both
levels and the array's mutant check; synthesis, placement, clock tree,
routing and GDS of both levels at full size; equivalence of the synthesized
and routed netlists; the project checks on the final layouts (`make checks`);
sign-off's layout and timing groups on both routed levels, which fail on an
unconstrained endpoint, an unmatched constraint, an illegal macro, an
unconnected supply, an unrouted net or negative slack that signoff/pending
does not list; and early sign-off on each placed level. It took 36 minutes
in a clean clone of commit 9285254.

Other targets:

- `make route finish-tile finish-array` builds both levels to GDS and SPEF;
- `make checks` runs the project checks, each after its self-test;
- `make signoff` builds everything, runs the checks, then the full sign-off
  command on the tile and on the top, one after the other (about 50 minutes);
- `make handoff` collects the top's GDS, the tile's GDS, LEF and Liberty at
  SS, TT and FF, both netlists, SPEFs and SDCs into `build/handoff/` with a
  manifest;
- `make picture` draws the placed levels.

The project needs these installed tools:

- `signoff`, the sign-off command, configured in signoff/ for each level;
  the project writes no copy or wrapper of its checks;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  with their versions and the step each runs in tools/README.rst;
- OpenROAD (pictures), Verilator, KLayout, Python 3.11 with pytest, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact Python model and the generator of tests/cases/ |
| constraints/ | SDCs of both levels in the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts |
| tools/ | everything that names the team's tools |
| checks/ | the project's own checks beyond sign-off |
| signoff/ | sign-off configurations, locked limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
