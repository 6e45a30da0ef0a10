# Gladex-SOD

Gladex-SOD is a soft-output sequence detector for a PAM4 lane share of an
optical module DSP, in ASAP7 at 1.05 GHz. It runs block-parallel max-log BCJR
over a one-tap ISI channel and turns 32 six-bit samples per clock into 64
six-bit LLRs per clock (33.6 GBd), with a fixed latency of 66 cycles. The
array is one row of 16 identical hardened tiles (`sod_tile`, two decoding
engines each) under a thin top level (`sod_array`) that holds the port
stages, a register port on its own clock, the level table with the bus that
updates each tile's copy of it, and an LLR-magnitude histogram. It has about
349,000 cells.

![Routed array: 16 tiles with engine 0 (blue) above engine 1 (green) and their chain registers (orange) at the west and east edges, the north strip (red) and the port columns (purple)](doc/images/array_routed.png)

## Targets and results

Both levels are signed off. `make signoff` in a fresh clone of commit
4d86eed, with an empty build folder, gave SIGNOFF PASS for the tile and for
the array (runs/signoff_final_1.rst). The figures below come from that run
and from the runs named in runs/ on the same layouts (runs/flow_hold_1.rst).
Later commits change only CI's order of work, the mutant proofs and the
documents.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 33.6 GBd (32 symbols a cycle at 0.952 ns) | 32 symbols a cycle, 33.6 GBd | sign-off bench check |
| latency | at most 72 cycles, equal for every word | 66 cycles for every word | sign-off bench check |
| bench against the model | every run bit for bit | 12 of 12 runs pass in 33 s, also on both netlists from random starts | `tb/run_bench.sh`, sign-off bench and gatesim checks |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off coverage check |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 28 / 18, array 26 / 18 (pass) | sign-off mutants check |
| cells | about 328,000 | 348,976 synthesized (20,754 a tile, 16,912 in the top) | synthesis |
| placed WNS at SS, func | at least -48 ps | tile +99.5 ps, top +118.4 ps | CI's placed-timing check |
| setup / hold, tile, sign-off | 0 / 0 ps | +38.9 ps at SS / +4.6 ps at FF | signoff_final_1 |
| setup / hold, top, sign-off | 0 / 0 ps | +131.6 ps at SS / +4.6 ps at FF, tiles by their views | signoff_final_1 |
| setup / hold, both flows | 0 / the flow's hold margin (tile 4 ps, top 2 ps) | tile +28.8 / +4.7 ps, top +117.3 / +6.6 ps | tile_route_5, array_route_5 |
| flat setup / hold, across the array | 0 / 0 ps | +72.4 ps at SS / +11.8 ps at FF, every tile's SPEF | runs/flow_hold_1.rst |
| router DRC, overflow, kit DRC, LVS | 0 | 0 at both levels; DRC and LVS pass | signoff_final_1 |
| skew inside a tile | 60 ps | 28.1 ps flat | runs/flow_hold_1.rst |
| skew across the array | 120 ps | 111.3 ps at SS, 58.1 ps at FF, flat | runs/flow_hold_1.rst |
| SLVT share | at most 28% of cells | tile 4.6%, top 6.1%, array 4.6% | `make checks` |
| hold buffers | under 7% of cell area | tile 3.38%, top 3.98% | `make checks` |
| flops behind clock gates | 90% | tile 98.7%, top 98.4% | `make checks` |
| scan chains | at most 10,000 flops | 16 row chains of 4,896 to 4,912, top chains 2,984 and 297; all 18 shift | `make checks` |
| tile outline | at most 5,720 um2 | 30.348 x 188.460 um, 5,719 um2 | sign-off goals check |
| die | at most 105,630 um2 | 542.16 x 194.40 um, 105,396 um2 | sign-off goals check |
| tile utilization | 68% | 66.8% routed | tile_route_5 |
| top utilization | 66% over its own regions | 67.7% routed | array_route_5 |
| channels | at most 10 um | 2.05 um, placement blockages | checks/floorplan_check.py |
| static IR drop | 1% tile, 2% top | tile 0.13%, top 1.32% | sign-off ir check |
| power | | tile 5.30 mW, array 89.2 mW on the bench workload at TT | sign-off power check |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/signoff_final_1.rst |
| array sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/signoff_final_1.rst |

## Closed and open

Closed: the specification with its schedule, derived budgets and final
outlines, the interface, the review table (doc/design_review.rst), the
bit-exact model and its cases, the RTL of both levels at full size, the
testbench, constraints of both modes at both levels, synthesis, the
floorplans, scan swap and stitching, placement, clock trees, routing and GDS
of both levels, the tile's views at SS, TT and FF, each level's SPEF,
equivalence of the synthesized and routed netlists with the RTL, flat timing
and skew across the array, the project checks in checks/, and the hand-off
views. The level table reaches the tiles over an 11-bit update bus since the
RTL freeze (runs/array_update_1.rst), which brought the top to 67.7% of its
own regions and the die within its goal. signoff/pending is empty.

Known weaknesses:

- Mutants that the bench does not catch (runs/mutant_proofs_1.rst). Of the
  array's six, five are proved to change no output under the inputs that
  the specification allows (3, 6, 10, 106 and 108, by k-induction or PDR in
  checks/mutant_proofs/), and one (2) rests on an exhaustive check of its
  compare and an argument, not a full proof. Of the tile's four, two are
  argued and not proved (26 swaps the words of tiles k and k xor 4, 96
  changes only words that see a mixed table), and two were not examined (15 and 107).
- The bench checks the 19-cycle floor of a commit's handshake, which an
  acknowledge that ignores the update would still pass (it gives 21 cycles);
  the histogram run's bound catches that fault. Words that see a mixed table
  during an update are not checked, since the specification leaves them open.
- The sign-off DRC ran on a sample of windows, as the command draws them
  (36 of the tile's 76).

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
does not list; and early sign-off on each placed level. The function
checks run beside the flow, and the layout and early groups beside each
other. It took 25 minutes in a clean clone of commit 3a158a9 (40 minutes
with the function checks of both levels one after the other, and 36 before
the flow ran beside them).

Other targets:

- `make route finish-tile finish-array` builds both levels to GDS and SPEF;
- `make checks` runs the project checks, each after its self-test;
- `make signoff` builds everything, runs the checks, then the full sign-off
  command on the tile and on the top, one after the other (90 minutes
  in a fresh clone on a shared machine); `SIGNOFF_FLAGS=--record` renews
  runs/signoff.csv;
- `make handoff` collects the top's GDS, the tile's GDS, LEF and Liberty at
  SS, TT and FF, both netlists, SPEFs and SDCs into `build/handoff/` with a
  manifest;
- `make picture` draws the placed levels;
- `checks/mutant_proofs/run.sh` proves four surviving mutants of the
  array's draw equal to the RTL at every output (`--self-test` shows that
  the proofs fail on changes that do show), and `capture_tail.sby` beside it
  proves a fifth.

The project needs these installed tools:

- `signoff`, the sign-off command, configured in signoff/ for each level;
  the project writes no copy or wrapper of its checks;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  with their versions and the step each runs in tools/README.rst;
- OpenROAD (pictures), Verilator, KLayout, SymbiYosys with Yices and Z3,
  Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
  in `$FLOW_HOME`.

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
