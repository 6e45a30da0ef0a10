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

![Routed array: placed cells (tan) and their M3 and M4 wires in 16 tiles, with outlines of engine 0 (blue) above engine 1 (green), their chain registers (orange) at the west and east edges, the north strip (red) and the port columns (purple)](doc/images/array_routed.png)

## Release 1.0

Release 1.0 is commit ba4d4af, tagged `v1.0`. In a fresh clone of it,
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14` gave SIGNOFF PASS
with the release bars for `sod_tile` (28 checks) and for `sod_array`
(30 checks) in 62 minutes on this machine's 15 cores (a run on another
15-core machine took 97, so the time is not stable from machine to machine),
and `make handoff` then built and checked the
hand-off views with a manifest that ends in PASS (runs/release_1.rst). The design is signed off, and
signoff/pending is empty. The views are the array GDS with the 16 tiles
merged in, the netlists of the top and the tile, the SPEF of both levels,
the SDCs of both levels in `func` and `shift`, and the tile's LEF and Liberty
at SS, TT and FF. doc/integration.rst tells chip integration how to use them.
Commits after ba4d4af leave the design and its layouts as they are. They
change only the README, doc/, runs/, the project checks (checks/ and their
lines in the Makefile) and the script of the README picture.

## Release 1.1

Release 1.1 rounds the halved LLR toward zero, so that a difference and its
negative give LLRs of equal magnitude (doc/specification.rst, LLRs). It is
made as an ECO on release 1.0's routed tile, and the top keeps its own
layout and takes the new tile's views and GDS. The RTL, model and test
changes are `eco/llr_rounding.patch`, which the build applies to a copy
(`build/eco/src`), so `rtl/` and the release 1.0 databases stay as they are.
`make eco` runs the ECO stage (flow/sod_tile/eco.tcl): it replaces the cones
of the 384 registers whose next state changes, removes the gates they leave
dead, places the new cells in free sites, repairs only new cells, routes
incrementally and writes the tile's GDS, SPEF, LEF and Liberty.

Release 1.1 is the commit tagged `v1.1`. Its figures come from
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14` in a fresh clone of
commit 640b63a with an empty build folder and HOME, which built both levels,
ran the ECO and all four sign-offs in 227 minutes on this machine's 15
cores, shared with other runs and CI most of the time (runs/release_1_1.rst). The
commits after 640b63a change CI, the hand-off manifest and its make target
(both found by that run's `make handoff`), the simulator command of three
testbench scripts, runs/signoff.csv (the new rows of that run), runs/ and
the documents, not the design or its layouts. Later commits also change the
testbench's build, not what it runs: its schedule check and its tests run in
processes of their own, and it builds in about two minutes instead of twenty
(runs/bench_build_1.rst). A plain `make signoff SIGNOFF_CORES=14` (no
`--record`, so each level's record check compares with runs/signoff.csv) in
a fresh clone of commit dabbbc7 then gave the same verdicts and figures in
82 minutes on the same machine, alone, and with the release bars
(`--release`) sod_tile, sod_array and sod_tile_eco each gave SIGNOFF PASS
(runs/signoff_plain_1.rst).

| level | verdict | setup at SS / hold at FF |
|---|---|---|
| `sod_tile`, release 1.0 layout | SIGNOFF PASS, 27 checks | +56.7 / +5.7 ps |
| `sod_array`, release 1.0 layout | SIGNOFF PASS, 30 checks | +107.3 / +4.9 ps |
| `sod_tile_eco` | SIGNOFF PASS, 28 checks with frozen and goals | +56.3 / +5.6 ps |
| `sod_array_eco` | SIGNOFF OPEN: 29 checks pass, goals among them; frozen open as a fault of the command (below) | +107.3 / +4.9 ps |

| ECO figure | goal | result |
|---|---|---|
| cells added | at most 226 | 212 |
| cells removed | at most 182 | 169 |
| cells resized / moved | | 0 / 0 |
| nets rerouted | at most 708 | 562 |
| tile setup at SS / hold at FF | at least 0 / 4 ps | +56.3 / +5.6 ps (release 1.0: +56.7 / +5.7) |
| top setup at SS / hold at FF, tiles by their views | at least 0 / 2 ps | +107.3 / +4.9 ps (release 1.0: +107.3 / +4.9) |
| flat array setup at SS / hold at FF | | +66.8 / +12.3 ps (release 1.0: +55.7 / +12.7) |
| tile power / array power at TT | | 5.31 / 89.3 mW (release 1.0: 5.30 / 89.1) |
| tile ports, pins, pin order, outline, clock tree | unchanged | unchanged (frozen check) |

At the ports nothing changes but the values: the pins, the LEF, latency (66
cycles), throughput and the register map stay as in release 1.0. Only LLRs
whose difference is negative, odd and at least -63 change, each by one
toward zero, so an east-port LLR of -2 for d = -3 becomes -1; the histogram
counts the new LLRs (doc/interface.rst). The released testbench, run on the
array with the ECO's routed tile netlist, lists exactly the 10,131 LLR fields
that the two models give differently on its cases (eco/moved_llrs.sh), so the
change reached the layout.

The top's ECO configuration (`signoff/sod_array_eco.toml`) has a frozen
table, but the sign-off command refuses it, because the top's layout is the
released one byte for byte and the command will not compare a layout with
itself ("frozen.start is the final layout itself", still so with version
1.6d). signoff/pending lists that item with a 'tool:' reason, so the ECO
top's verdict is SIGNOFF OPEN, not PASS, and the release bars (`--release`),
which fail any open item, were not applied to it. `make checks-eco` stands in with
checks/top_unchanged.py, which holds the top's DEF and synthesized netlist to
the checksums that release 1.0's array sign-off judged, and the hand-off
manifest accepts the OPEN level only on that 'tool:' row with the stand-in's
PASS (handoff/README.rst). `make handoff` then gave the ECO's views with a
manifest that ends in PASS, with the top's level recorded as OPEN, its open
item and the stand-in's PASS; `make handoff-1.0` gave release 1.0's views
with a manifest that ends in PASS.

## Targets and results

The figures come from the release 1.1 run and from `make checks` in the
same clone (runs/release_1_1.rst); release 1.0's levels gave the same
figures in their own release run (runs/release_1.rst,
runs/tile_boundary_1.rst). The ECO's own figures are in the section above.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 33.6 GBd (32 symbols a cycle at 0.952 ns) | 32 symbols a cycle, 33.6 GBd | sign-off bench check |
| latency | at most 72 cycles, equal for every word | 66 cycles for every word | sign-off bench check |
| bench against the model | every run bit for bit | 12 of 12 runs pass, also on both netlists from random starts | sign-off bench and gatesim checks |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off coverage check |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 29 / 19, array 26 / 18 | sign-off mutants check |
| cells | about 328,000 | 348,976 synthesized (20,754 a tile, 16,912 in the top); 407,731 routed, 346,092 of them logic | synthesis, `make checks` |
| setup / hold, tile | 0 / 0 ps | +56.7 ps at SS / +5.7 ps at FF | sign-off slack check |
| setup / hold, top, tiles by their views | 0 / 0 ps | +107.3 ps at SS / +4.9 ps at FF | sign-off slack check |
| flat setup / hold, whole array, both modes | 0 / 0 ps | +55.7 ps at SS / +12.7 ps at FF; chain hops +169.2 / +59.3 ps | `make checks` |
| tile-to-tile wires | one straight wire each | 8,970 of 8,970 nets, one M4 segment between pins at the same height | `make checks` |
| router DRC, kit DRC, LVS | 0 | 0 at both levels; DRC and LVS pass | sign-off routing, drc and lvs checks |
| skew inside a tile | 60 ps | 42.6 ps flat | `make checks` |
| skew across the array | 120 ps | 102.5 ps at SS, 51.0 ps at FF, flat | `make checks` |
| SLVT share | at most 28% of cells | tile 5.3%, top 4.8%, array 5.2% | `make checks` |
| hold buffers | under 7% of cell area | tile 3.43%, top 1.97% | `make checks` |
| flops behind clock gates | 90% | tile 98.7%, top 98.4% | `make checks` |
| scan chains | at most 10,000 flops | 16 row chains of 4,896 to 4,912, top chains 2,984 and 297; all 18 shift | `make checks` |
| tile outline | at most 5,720 um2 | 30.348 x 188.460 um, 5,719 um2 | sign-off goals check |
| die | at most 105,630 um2 | 542.16 x 194.40 um, 105,396 um2 | sign-off goals check |
| tile utilization | 68% (62 to 70% by plan) | 66.7% routed | `make checks` |
| top utilization | 66% over its own regions (62 to 70%) | 65.8% routed | `make checks` |
| channels | at most 10 um | 2.05 um, placement blockages | `make checks` |
| static IR drop | 1% tile, 2% top | tile 0.32%, top 1.54% from a bump model | sign-off ir check |
| power at TT on the workload | | tile 5.30 mW, array 89.1 mW | sign-off power check |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks and the record written | release 1.1 run (release 1.0 run: PASS with the release bars) |
| array sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks and the record written | release 1.1 run (release 1.0 run: PASS with the release bars) |

## Closed and open

Closed: the specification with its schedule, derived budgets and final
outlines, the interface, the review table (doc/design_review.rst), the
bit-exact model and its cases, the RTL of both levels at full size, the
testbench, constraints of both modes at both levels, synthesis, the
floorplans, scan swap and stitching, placement, clock trees, routing and GDS
of both levels, the tile's views at SS, TT and FF, each level's SPEF,
equivalence of the synthesized and routed netlists with the RTL, flat timing
and skew across the array, both tile-boundary results
(runs/tile_boundary_1.rst), the project checks in checks/, the hand-off
views with their checks and manifest, and the integration notes. The last
layout change keeps every edge pin inside its die and the tile's supply
pins on M6 alone, both found by the hand-off checks. The top's IR drop is
now judged from a bump model rather than from whole M9 straps. For release
1.0, signoff/pending is empty; its one row is the ECO top's frozen check.
Release 1.1 closes the ECO of the LLR rounding at the tile (SIGNOFF PASS with
frozen and goals), the ECO'd array's flat timing, skew and tile-boundary
results, and its hand-off; the ECO top is SIGNOFF OPEN on that frozen row
alone, as a fault of the sign-off command with its stand-in passing.

Open:

- `sod_array_eco:frozen` (signoff/pending, 'tool:'): the command refuses a
  frozen start that equals the final layout, and the ECO keeps the top's
  layout byte for byte. checks/top_unchanged.py stands in.

Known weaknesses:

- Mutants that the bench does not catch (runs/mutant_proofs_1.rst,
  runs/bench_review_1.rst). All six of the array's (2, 3, 6, 10, 106 and
  108) are proved to change no output under the inputs that the
  specification allows (checks/mutant_proofs/); the proof of 2 covers one
  compare-select step, and the warm-up loop closes it by an induction
  argument written in the run record. Of the tile's, 15 and 96 are now
  caught by the ties and levelchange runs and 107 is proved. Tile 26 (tile
  *k* decodes the words of tile *k* xor 4, with the same latency and
  neighbours) is argued and not proved: only a check at the tile's pins
  could see it, and the sign-off design check refuses a bench that reaches
  inside the design.
- The bench checks each commit's `reg_ack` against an acknowledge in `clk`
  cycle *c* + 19 exactly, so it sees the acknowledge only through `reg_ack`;
  the update bus itself is checked only through the words that use the
  table. Words that see a mixed table during an update are not checked,
  since the specification leaves them open, except for a commit of the table
  already in use, which must change no word.
- The wrappers of mutants 107 and 108 now take their free inputs, reset
  and input registers from one file (checks/mutant_proofs/reorder_sources.svh),
  but still each write out their pair of reorder buffers and the tracking of
  engine 1's writes, about 60 lines alike but for signal names. (All six
  proofs also pass on the ECO's patched RTL, where mutant 107 survives too:
  runs/mutant_proofs_eco_1.rst.)
- The sign-off DRC ran on a sample of windows, as the command draws them
  (36 of the tile's 76), also with the release bars.
- Sign-off times the top with the tile views, whose port budgets count from a
  later mean clock arrival than flat timing does, so its port slack reads up
  to 33 ps better than flat. The integration notes give the flat figures.
- The tile views are compared with flat timing on the worst path of each hop
  and chain, in both modes, and the views themselves are made in func mode
  (runs/view_timing_shift_1.rst).

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests, the patched model's tests on the ECO's copy and
the hand-off checks' self-tests; the sign-off bench and coverage checks of
both levels; synthesis, placement, clock tree, routing and GDS of both levels
at full size; equivalence of the synthesized and routed netlists; the
project checks on the final layouts (`make checks`); sign-off's layout and
timing groups on both routed levels, which fail on an unconstrained
endpoint, an unmatched constraint, an illegal macro, an unconnected supply,
an unrouted net or negative slack that signoff/pending does not list; early
sign-off on each placed level; and the ECO stage with the layout, frozen and
early groups of the ECO levels. The function checks run beside the flow, and
the layout and early groups beside each other. The array's fault check runs
beside the flow too; its mutant check (8 minutes at 7 cores) is left to
`make signoff`. A clean clone of commit db89966 passed (exit 0) in 18
minutes alone on the machine's 15 cores; at 76d5d60, before the testbench's
build was mended, CI took 50 (runs/bench_build_1.rst).

Other targets:

- `make route finish-tile finish-array` builds both levels to GDS and SPEF;
- `make checks` runs the project checks, each after its self-test (7
  minutes);
- `make eco` builds the ECO tile and the top's GDS with it, and
  `make checks-eco` runs flat timing, skew, the tile-to-tile wires and the
  view comparison on the ECO'd array;
- `make signoff` builds everything, runs the checks, then the full sign-off
  command on the tile and then on the top, then the same for the ECO levels
  (release 1.0's part took 62 minutes in a fresh clone on 15 cores with
  `SIGNOFF_CORES=14`); `SIGNOFF_FLAGS=--release` applies the release
  bars, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its
  own;
- `make handoff` copies the ECO's views of the last sign-off into
  `build/handoff/`, checks them and writes `build/handoff/MANIFEST`
  (handoff/README.rst); `make handoff-1.0` does the same for release 1.0;
- `make picture` draws the placed levels and the routed array;
- `checks/mutant_proofs/run.sh` proves surviving mutants of the array's
  draw equal to the RTL at every output (`--self-test` shows that the proofs
  fail on changes that do show).

The project needs these installed tools:

- `signoff`, the sign-off command, configured in signoff/ for each level;
  the project writes no copy or wrapper of its checks;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  with their versions and the step each runs in tools/README.rst;
- OpenROAD (pictures), KLayout with its Python module,
  SymbiYosys with Yices and Z3, Python 3.11 with pytest, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact Python model and the generator of tests/cases/ |
| constraints/ | SDCs of both levels in the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree and routing scripts, the bump model |
| eco/ | the patch of release 1.1's functional change |
| tools/ | everything that names the team's tools |
| checks/ | the project's own checks beyond sign-off |
| handoff/ | the checks of the hand-off views and the manifest |
| signoff/ | sign-off configurations, locked limits, the bump model and the open items |
| runs/ | the table of runs and a record of each run that decided something |
