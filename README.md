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

Release 1.1 rounds the halved LLR toward zero, so that a difference and its
negative give LLRs of equal magnitude (doc/specification.rst, LLRs). Only
LLRs whose difference is negative, odd and at least -63 change, each by one
toward zero, and the pins, LEF, latency, throughput and register map stay as
in release 1.0 (doc/interface.rst). The change is an ECO on the released
routed tile (`sod_tile_eco`), and the top (`sod_array_eco`) keeps its layout
and takes the new tile's views and GDS. The build applies
`eco/llr_rounding.patch` to a copy, so `rtl/` and the release 1.0 databases
stay as they are (runs/eco_llr_rounding_1.rst).

![Routed array: cells (tan), M3 and M4 wires, engine 0 (blue) above engine 1 (green), chain registers (orange), north strip (red), port columns (purple)](doc/images/array_routed.png)

## Releases

| release | commit signed off, tag | levels and sign-off verdicts | hand-off | run record |
|---|---|---|---|---|
| 1.0 | ba4d4af, `v1.0` | `sod_tile` PASS (28 checks), `sod_array` PASS (30), both with the release bars | PASS | runs/release_1.rst |
| 1.1 | 640b63a, `v1.1` | `sod_tile` PASS (27), `sod_array` PASS (30), `sod_tile_eco` PASS (28, frozen and goals among them), `sod_array_eco` OPEN (29 pass, frozen open as a fault of the command) | PASS, the ECO top OPEN with its stand-in's PASS; `make handoff-1.0` PASS | runs/release_1_1.rst |

Sign-off is the machine's `signoff` command. Release 1.1 was signed off at
640b63a with `--record`, which writes runs/signoff.csv instead of comparing
with it. Its tagged commit keeps the design and layouts of 640b63a. A plain
run then gave the same verdicts and figures against the committed rows, and
the release bars passed `sod_tile`, `sod_array` and `sod_tile_eco`
(runs/signoff_plain_1.rst).

## Targets and results

Figures are from the release 1.1 run, with `make checks` and
`make checks-eco` in the same clone (runs/release_1_1.rst). Release 1.0's
levels gave the same figures in their own run (runs/release_1.rst,
runs/tile_boundary_1.rst). "ECO" marks the figures of the ECO levels, and a
bare check name is a sign-off check.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 33.6 GBd (32 symbols a cycle at 0.952 ns) | 32 symbols a cycle, 33.6 GBd | bench |
| latency | at most 72 cycles, equal for every word | 66 cycles for every word | bench |
| bench against the model | every run bit for bit | 12 of 12 runs pass, also on both netlists from random starts | bench, gatesim |
| LLRs moved by the ECO | exactly those the two models give differently | 10,131 of 10,131 fields, released bench on the ECO's routed tile netlist | eco/moved_llrs.sh |
| line and branch coverage | 90% | 100% and 100% at both levels | coverage |
| mutants, all modules / control | 26 of 30 / 14 of 20 | tile 29 / 19, array 26 / 18 | mutants |
| cells | about 328,000 | 348,976 synthesized (20,754 a tile, 16,912 in the top); 407,731 routed, 346,092 of them logic | synthesis, `make checks` |
| ECO changes | at most 226 cells added, 182 removed, 708 nets rerouted | 212 added, 169 removed, 0 resized, 0 moved, 562 nets | goals |
| ECO tile ports, pins, pin order, outline, clock tree | unchanged | unchanged | frozen |
| setup / hold, tile | 0 / 0 ps, ECO at least 0 / 4 ps | +56.7 ps at SS / +5.7 ps at FF, ECO +56.3 / +5.6 | slack, goals |
| setup / hold, top, tiles by their views | 0 / 0 ps, ECO at least 0 / 2 ps | +107.3 ps at SS / +4.9 ps at FF, ECO +107.3 / +4.9 | slack, goals |
| flat setup / hold, whole array, both modes | 0 / 0 ps | +55.7 ps at SS / +12.7 ps at FF, ECO +66.8 / +12.3; chain hops +169.2 / +59.3 ps | `make checks`, `make checks-eco` |
| tile-to-tile wires | one straight wire each | 8,970 of 8,970 nets, one M4 segment between pins at the same height | `make checks` |
| router DRC, kit DRC, LVS | 0 | 0 at both levels; DRC and LVS pass | routing, drc, lvs |
| skew inside a tile / across the array | 60 / 120 ps | 42.6 ps / 102.5 ps at SS and 51.0 ps at FF, flat | `make checks` |
| SLVT share | at most 28% of cells | tile 5.3%, top 4.8%, array 5.2% | `make checks` |
| hold buffers | under 7% of cell area | tile 3.43%, top 1.97% | `make checks` |
| flops behind clock gates | 90% | tile 98.7%, top 98.4% | `make checks` |
| scan chains | at most 10,000 flops | 16 row chains of 4,896 to 4,912, top chains 2,984 and 297; all 18 shift | `make checks` |
| tile outline / die | at most 5,720 / 105,630 um2 | 30.348 x 188.460 um, 5,719 um2 / 542.16 x 194.40 um, 105,396 um2 | goals |
| utilization, tile / top in its regions | 68% / 66% (62 to 70%) | 66.7% / 65.8% routed | `make checks` |
| channels | at most 10 um | 2.05 um, placement blockages | `make checks` |
| static IR drop | 1% tile, 2% top | tile 0.32%, top 1.54% from a bump model | ir |
| power at TT, workload | | tile 5.30 mW, array 89.1 mW, ECO 5.31 / 89.3 mW | power |

## Open items and weaknesses

Release 1.0 has no open item. signoff/pending has one row:

- `sod_array_eco:frozen` ('tool:'). The ECO keeps the top's layout byte for
  byte, and the sign-off command refuses to compare a layout with itself
  ("frozen.start is the final layout itself", still so in version 1.6d).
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
  flat timing, so the top's signed-off port slack reads up to 33 ps better.
  The integration notes give the flat figures.
- The views are made in func mode and compared with flat timing on the
  worst path of each hop and chain, in both modes
  (runs/view_timing_shift_1.rst).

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
ECO levels' layout, frozen and early groups. An unconstrained endpoint, an
unmatched constraint, an illegal macro, an unconnected supply, an unrouted
net or negative slack fails it unless signoff/pending lists it. The array's
mutant check is left to `make signoff`. CI times are in
runs/bench_build_1.rst.

Other targets:

- `make route finish-tile finish-array` builds both levels to GDS and SPEF;
- `make checks` runs the project checks, each after its self-test;
- `make eco` builds the ECO tile and the top's GDS, and `make checks-eco`
  runs flat timing, skew, tile wires and the view comparison on them;
- `make signoff` builds everything, runs the checks and signs off the tile,
  the top and the two ECO levels in order, comparing with runs/signoff.csv
  (`SIGNOFF_CORES=14` in the release runs). `SIGNOFF_FLAGS=--release` adds
  the release bars, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv in
  a run of its own;
- `make handoff` copies the ECO's views of the last sign-off into
  `build/handoff/`, checks them and writes `build/handoff/MANIFEST`
  (handoff/README.rst, doc/integration.rst), and `make handoff-1.0` does the
  same for release 1.0;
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
