# Gladex-SOD

Gladex-SOD is a soft-output sequence detector for a PAM4 lane share of an
optical module DSP, in ASAP7. It runs block-parallel max-log BCJR over a
one-tap ISI channel and turns 32 six-bit samples per clock into 64 six-bit
LLRs per clock, with a fixed latency of 66 cycles. The array is one row of 16
identical hardened tiles (`sod_tile`, two decoding engines each) under a thin
top level (`sod_array`) that holds the port stages, a register port on its
own clock, the level table with the bus that updates each tile's copy of it,
and an LLR-magnitude histogram. It has about 350,000 cells.

Releases 1.0 and 1.1 run at 1.05 GHz (33.6 GBd). Release 1.1 rounds the
halved LLR toward zero (doc/specification.rst, LLRs), made as an ECO on
release 1.0's routed tile (`sod_tile_eco`, `sod_array_eco`) from
`eco/llr_rounding.patch`, which the build applies to a copy. Release 1.2 adds
a 1.2 GHz speed grade (38.4 GBd) of release 1.1: the same RTL, ports, pins,
tile outline and die, implemented again at 0.833 ns (`sod_tile_1200`,
`sod_array_1200`) so that it drops into the same floorplan
(doc/integration.rst, The 1.2 GHz grade).

![Routed array of the 1.2 GHz grade (make picture-1200): cells (tan), M3 and M4 wires, engine 0 (blue) above engine 1 (green), chain registers (orange), north strip (red), port columns (purple)](doc/images/array_routed_1200.png)

## Releases

| release | commit signed off, tag | levels and sign-off verdicts | hand-off | run record |
|---|---|---|---|---|
| 1.0 | ba4d4af, `v1.0` | `sod_tile` PASS (28 checks), `sod_array` PASS (30), both with the release bars | PASS | runs/release_1.rst |
| 1.1 | 640b63a, `v1.1` | `sod_tile` PASS (27), `sod_array` PASS (30), `sod_tile_eco` PASS (28, frozen and goals among them), `sod_array_eco` OPEN (29 pass, frozen open as a fault of the command) | PASS, the ECO top OPEN with its stand-in's PASS; `make handoff-1.0` PASS | runs/release_1_1.rst |
| 1.2 | b0288c4, `v1.2` | `sod_tile_1200` PASS (28 checks), `sod_array_1200` PASS (30), both also with the release bars; the released levels keep their verdicts and records | `make handoff-1200` PASS, tile LEF equal to release 1.1's | runs/release_1_2.rst |
| tops laid out anew | 6864ed3 | `sod_array` PASS (31), `sod_array_eco` OPEN (30 pass, frozen open as before), `sod_array_1200` PASS (30); the tiles as before, each PASS | `make handoff`, `make handoff-1.0`, `make handoff-1200` PASS, the ECO top OPEN with its stand-in's PASS; the grade's tile LEF, die and pins equal release 1.1's | runs/flat_north_1.rst |

Sign-off is the machine's `signoff` command. Each release's levels were
signed off with `--record`, which writes runs/signoff.csv, and later plain
runs compare with those rows (runs/signoff_plain_1.rst, runs/release_1_2.rst).

Since commit 4eb3264 the tops of all three releases are built from
constraints whose clk-to-cfg_clk status exception no longer names the clk
reset. The timed paths and bounds are the same, but synthesis maps the top
anew, so the three tops were laid out and signed off again, with their rows
of runs/signoff.csv renewed. The tiles are unchanged
(runs/flat_north_1.rst).

## Release 1.2

The grade closes at 0.833 ns by physical design alone, with no change to the
RTL: synthesis against the grade's constraints, SLVT where repair needs it,
the released fence edges so that the tile's pins stay where they were, a cut
of global-route capacity in the top's strip, port budgets counted on
extracted wires and a hold ECO on the top's routed database
(runs/grade_1200_1.rst). Its top keeps release 1.1's columns and strip, so
that die and pins stay where they were, and lets the level table's registers
claim their neighbours when the columns are grown (runs/flat_north_1.rst).
The budgets and the plan are in the specification (The 1.2 GHz grade).

## Targets and results

The figures come from `make signoff` in a fresh clone of 6864ed3
(runs/flat_north_1.rst): those of release 1.2 from the grade's sign-off and
`make checks-1200`, those of release 1.1 from the ECO levels' sign-off and
`make checks`/`make checks-eco`. A bare check name is a sign-off check.

| target | limit (1.2 / 1.1) | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| clock | 0.833 / 0.952 ns | met | met | slack |
| throughput | 38.4 / 33.6 GBd | 32 symbols a cycle, 38.42 GBd | 33.61 GBd | bench |
| latency | at most 72 cycles, equal for every word | 66 cycles | 66 cycles | bench |
| bench against the model | every run bit for bit | 12 of 12 runs (reset_cfg and levelchange at their own periods), also on both netlists from random starts | 12 of 12 | bench, gatesim |
| line and branch coverage | 90% | 100% and 100% at both levels | 100%, 100% | coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 29 / 19, array 26 / 18 | tile 29 / 19, array 26 / 18 | mutants |
| cells | about 328,000 | 354,490 synthesized (21,090 a tile, 17,050 in the top); 413,662 routed, 350,473 of them logic | 348,730; 408,225 | synthesis, `make checks` |
| setup / hold, tile | 0 / 0 ps | +45.4 ps at SS / +3.8 ps at FF | +56.3 / +5.6 | slack |
| setup / hold, top, tiles by their views | 0 / 0 ps | +48.3 / +6.5 ps | +127.6 / +6.1 | slack |
| flat setup / hold, whole array (the top into each of the 16 tiles, the 15 hops, tile 15 to the top), both modes | 0 / 0 ps | +21.6 ps at SS / +14.3 ps at FF; top into tiles 1 to 15 +168.1 / +53.9 ps; chain hops +126.5 / +64.2 ps | +74.5 / +11.3; +191.5 / +60.7; +166.2 / +58.5 | `make checks-1200`, `make checks-eco` |
| tile-to-tile wires | one straight wire each | 8,970 of 8,970 | 8,970 of 8,970 | `make checks` |
| router DRC, kit DRC, LVS | 0 | 0 at both levels; DRC and LVS pass | same | routing, drc, lvs |
| skew inside a tile / across the array | 60 / 120 ps | 25.6 ps / 77.2 ps at SS, flat | 42.6 / 116.1 ps | `make checks` |
| port registers' spread | 5% of the period (41.6 / 47.6 ps) | tile 14.8 ps, top 27.4 ps | tile 21.7 ps, top 37.8 ps | clocks |
| SLVT share | at most 28% of cells | tile 8.7%, top 9.6%, array 8.8% | 5.3%, 7.6%, 5.4% | `make checks` |
| hold buffers | under 7% of cell area | tile 3.46%, top 5.38% | 3.43%, 3.38% | `make checks` |
| flops behind clock gates | 90% | tile 98.7%, top 98.4% | same | `make checks` |
| scan chains | at most 10,000 flops | 16 row chains of at most 4,912, top chains 2,984 and 297; all 18 shift | same | `make checks` |
| tile outline / die, tile pins | at most 5,720 / 105,630 um2, release 1.1's | 30.348 x 188.460 um / 542.16 x 194.40 um; tile LEF equal to release 1.1's in size and pins | 5,719 / 105,396 um2 | goals, `make handoff-1200` |
| utilization, tile / top in its regions | 62 to 70% | 67.5% / 68.2% routed | 66.8% / 66.8% | `make checks` |
| static IR drop | 1% tile, 2% top | tile 0.15%, top 1.75% from a bump model | 0.32%, 1.83% | ir |
| power at TT, workload | | tile 5.76 mW, array 96.9 mW, 2.52 pJ a symbol | 5.31 mW, 89.3 mW, 2.66 pJ | power |

## Open items and weaknesses

Releases 1.0 and 1.2 have no open item. signoff/pending has one row:

- `sod_array_eco:frozen` ('tool:'). The ECO keeps the top's layout byte for
  byte, and the sign-off command refuses to compare a layout with itself
  ("frozen.start is the final layout itself", still so in version 1.6d,
  tried again for release 1.2 and on the tops laid out anew).
  The ECO top is therefore SIGNOFF OPEN on this row alone, and the release
  bars, which fail any open item, were not applied to it. In
  `make checks-eco`, checks/top_unchanged.py stands in by holding the top's
  DEF and synthesized netlist to the checksums that release 1.0's array
  sign-off judged. The hand-off manifest accepts the OPEN level only on
  this 'tool:' row with the stand-in's PASS (handoff/README.rst).

Known weaknesses:

- Mutants survive the bench. The array's six (2, 3, 6, 10, 106, 108) and
  the tile's 107 are proved to change no output under the inputs the
  specification allows (checks/mutant_proofs/), the proof of 2 for one
  compare-select step with an induction argument in its run record for the
  warm-up loop. Tile 26
  (tile *k* decodes the words of tile *k* xor 4, with the same latency and
  neighbours) is argued, not proved, because only a check at the tile's
  pins could see it and the sign-off design check refuses a bench that
  reaches inside the design (runs/mutant_proofs_1.rst,
  runs/bench_review_1.rst).
- The bench sees the commit acknowledge only through `reg_ack` (in `clk`
  cycle *c* + 19 exactly) and the update bus only through the words that
  use the table. Words that see a mixed table during an update are not
  checked, as the specification leaves them open, except for a commit of
  the table in use, which must change no word.
- The wrappers of mutants 107 and 108 share one file of inputs but each
  still writes out its reorder buffers and the tracking of engine 1's
  writes, about 60 lines alike but for signal names. All six proofs also
  pass on the ECO's patched RTL, where 107 survives too
  (runs/mutant_proofs_eco_1.rst).
- Sign-off DRC judges a sample of windows (36 of the tile's 76), also with
  the release bars.
- The tile views' port budgets count from a later mean clock arrival than
  flat timing, so the top's signed-off port slack reads up to 47 ps better.
  The integration notes give the flat figures.
- The views are made in func mode and compared with flat timing on the
  worst path of each hop and chain, in both modes
  (runs/view_timing_shift_1.rst). The paths from the top into each tile are
  listed beside them but not judged, as they count from the port budgets'
  reference.
- The grade's reset_cfg run keeps release 1.1's period of 0.952 ns, as its
  levelchange run keeps 0.96 ns. The locked testbench opens an 80-word
  histogram window and stops the run as invalid at 0.92 ns and faster,
  because the window ends before the status read over `cfg_clk`. To run at
  0.832 ns the test needs a longer window, about 91 words or more
  (runs/bench_1200_1.rst).
- The grade's hold ECO names tile 0's 16 `scan_in` pins from flat timing of
  its own build. The grade's die and top pins follow release 1.1's by the
  released columns in its settings, and were compared with release 1.1's by
  a one-off script, not a committed check; a die of another size would
  also fail sign-off's record (runs/flat_north_1.rst).

Everything else in the plan is closed at both levels, as each release's run
record lists.

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests (also patched, on the ECO's copy), the hand-off
self-tests, the bench, coverage and array fault checks, the flow of both
levels to GDS at full size with equivalence of the synthesized and routed
netlists, `make checks`, early sign-off of the placed levels, sign-off's
layout and timing groups of the routed levels, and the ECO stage with the
ECO levels' layout, frozen and early groups, and for the 1.2 GHz grade its
bench at 0.832 ns, its flow of both levels to GDS, `make checks-1200` and its
layout, timing and early groups. An unconstrained endpoint, an
unmatched constraint, an illegal macro, an unconnected supply, an unrouted
net or negative slack fails it unless signoff/pending lists it. The array's
mutant check, the grade's mutants, coverage, gate-level runs, DRC, LVS, power
and IR drop are left to `make signoff`, for time. CI times are in
runs/bench_build_1.rst and runs/release_1_2.rst.

Other targets:

- `make route finish-tile finish-array` builds both levels to GDS and SPEF;
- `make checks` runs the project checks, each after its self-test;
- `make eco` builds the ECO tile and the top's GDS, and `make checks-eco`
  runs flat timing, skew, tile wires and the view comparison on them;
- `make finish-1200` builds the grade's levels, and `make checks-1200`
  runs the project checks on them;
- `make signoff` builds everything, runs the checks and signs off the
  grade's tile and top, release 1.0's and the two ECO levels in order,
  comparing with runs/signoff.csv (`SIGNOFF_CORES=14` in the release runs).
  `SIGNOFF_FLAGS=--release` adds the release bars, `SIGNOFF_1200_FLAGS`
  gives the grade flags of its own (`--release` for the grade alone), and
  `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in a run of its own;
- `make handoff` copies the ECO's views of the last sign-off into
  `build/handoff/`, checks them and writes `build/handoff/MANIFEST`
  (handoff/README.rst, doc/integration.rst), `make handoff-1.0` does the
  same for release 1.0 and `make handoff-1200` for the grade;
- `make picture` draws the placed levels and the routed array;
- `checks/mutant_proofs/run.sh` proves surviving mutants of the array's draw
  equal to the RTL at every output, and `--self-test` shows that the proofs
  fail on changes that do show.

Tools: the `signoff` command, configured in signoff/ (the project has no
copy or wrapper of its checks), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and steps in tools/README.rst),
OpenROAD, KLayout with its Python module, SymbiYosys with Yices and Z3,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

Sources are in rtl/, tb/, model/, constraints/, flow/ and eco/, documents in
doc/, tool commands in tools/, project checks in checks/ and handoff/,
sign-off configurations, locked limits and open items in signoff/, and run
records in runs/.
