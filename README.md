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

Figures come from the runs named in runs/ at commit 954f184. The
array is not signed off. The tile passes a full sign-off run (SIGNOFF PASS);
the array has had only its constraint, bench, mutant and coverage checks.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 33.6 GBd (32 symbols a cycle at 0.952 ns) | 32 symbols a cycle, 33.6 GBd | bench `+test=workload`, sign-off bench check |
| latency | at most 72 cycles, equal for every word | 66 cycles for all 600 words | bench `+test=workload` |
| bench against the model | every run bit for bit | 12 of 12 runs pass in 27 s | `tb/run_bench.sh`, sign-off bench check |
| line and branch coverage | 90% | 100% and 100% (tile), pass (array) | sign-off coverage check |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 26 of 30 / 19 of 20 (pass); array 25 of 30 / 17 of 20 (open) | sign-off mutants check |
| cells | about 328,000 | 346,482 (20,590 a tile, 17,042 in the top) | runs/synth_counts.rst |
| placed WNS at SS, func | at least -48 ps | tile +72.8 ps, top -28.1 ps | CI flow, tile_place_7 and array_place_18 |
| routed setup / hold, tile | 0 / 0 ps | +35.1 ps at SS / +4.6 ps at FF | tile_route_1 (rebuilt at the figures' commit) |
| routed setup / hold, top | 0 / 0 ps | +85.7 ps at SS / +6.0 ps at FF, tile by its views | array_route_1 (rebuilt) |
| router DRC, overflow | 0 | 0 and 0 at both levels | tile_route_1, array_route_1 |
| skew inside a tile | 60 ps | 26.6 ps | runs/tile_signoff_1.rst |
| skew across the array | 120 ps | about 90 ps estimated from the views | array_cts_1; flat measurement not run |
| SLVT share | at most 28% of cells | 2.5% of the array's placed cells | checks/vt_share.py |
| hold buffers | under 7% of cell area | 0.02% of the tile's placed area | checks/hold_buffers.py |
| flops behind clock gates | 90% | 96.8% | checks/clock_gating.py |
| scan chains | at most 10,000 flops | 16 chains of 4,880 to 4,896, top chains 3,065 and 297; all shift | checks/scan_chains.py, checks/scan_shift/ |
| tile utilization | 68% | 67.5% placed, 74.4% routed (open) | tile_place_7, tile_route_1 |
| top utilization | 66% over its own regions | 48.8% (open) | array_place_18 |
| channels | at most 10 um | 2.05 um, placement blockages | checks/floorplan_check.py |
| static IR drop | 1% tile, 2% top | tile 0.17%; top not run | sign-off ir check (tile) |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed (setup +51 ps at SS, hold +4.2 ps at FF, 5.4 mW) | runs/tile_signoff_1.rst |
| array sign-off | SIGNOFF PASS | early checks pass; the full run has not been made | CI early run |


## Closed and open

Closed: the specification with its schedule and derived budgets, the
interface, the review table (doc/design_review.rst), the bit-exact model and
its cases, the RTL of both levels at full size, the testbench, constraints of
both modes at both levels, synthesis, the designed floorplans, scan swap and
stitching, placement, clock trees, routing and GDS of both levels, the tile's
views at SS, TT and FF, and the project checks in checks/.

Open, each with its figure in signoff/pending or above:

- the top fills only 48.8% of its own regions, since the north strip is sized
  by the level-table broadcast it carries;
- the array's mutant draw catches 25 of 30, where two survivors change no
  output and one is a scan-only wire;
- the tile's routed utilization is 74.4%, so its outline must grow about 9%
  before the outline is fixed at RTL freeze;
- the full sign-off run of the array, flat timing of the array with every
  tile's parasitics, and the top's IR drop have not been run; the RTL is not
  frozen yet.

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests, the sign-off bench checks of both levels and the
array's mutant check, synthesis, placement, clock tree, routing and GDS of
both levels at full size, equivalence of the synthesized netlists, the
project's floorplan, placed-timing and scan shift checks, and early sign-off
on each placed level. It takes about 17 minutes.
`make place` builds both levels through placement, `make route finish-tile finish-array` goes on
through the clock tree and routing to GDS, and `make picture` draws
them. Open items stand in signoff/pending.

The project needs these installed tools:

- `signoff`, the sign-off command, configured in signoff/ for each level;
  the project writes no copy or wrapper of its checks;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  with their versions and the step each runs in tools/README.rst;
- OpenROAD (pictures and flat timing), Verilator, KLayout, Python 3.11 with
  pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
