#!/usr/bin/env python3
"""Whether any clk edge of a bench run meets a cfg_clk edge."""

import argparse
import json
import math
import re
import sys
import tempfile
from pathlib import Path

import design_db
from design_db import CheckError, ROOT

BENCH = ROOT / "tb" / "sod_array_tb.sv"

# The edge arithmetic below models these lines, so a change to any of them stops the check.
CLOCK_LINES = ["`timescale 1ns/1ps", "clk = 1'b0;", "cfg_clk = 1'b0;", "cfg_clk = 1'b1;",
               "clk_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;",
               "clk_low_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;",
               "#(clk_low_ns) clk = 1'b1;", "#(clk_high_ns) clk = 1'b0;", "#(CFG_PHASE_NS);",
               "#(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;", "#(CFG_PERIOD_NS / 2.0);",
               "#(real'(watchdog_cycles(test_name)) * clk_period_ns);"]


def find(text, pattern, label):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        raise CheckError(f"bench: cannot find {label}")
    return match.group(1)


def read_bench(path):
    text = path.read_text()
    missing = [line for line in CLOCK_LINES if line not in map(str.strip, text.splitlines())]
    if missing:
        raise CheckError(f"{path}: no line {missing[0]!r}")
    body = find(text, r"function automatic int watchdog_cycles\(string name\);(.*?)endfunction", "watchdog_cycles")
    watchdog = {name.strip(' "'): int(cycles) for names, cycles in re.findall(r"^\s*(.+?):\s*return (\d+);", body, re.M)
                for name in names.split(",")}
    if "default" not in watchdog:
        raise CheckError(f"{path}: watchdog_cycles has no default")
    return {"cfg_period": float(find(text, r"localparam real CFG_PERIOD_NS = ([0-9.]+);", "CFG_PERIOD_NS")),
            "cfg_phase": float(find(text, r"localparam real CFG_PHASE_NS = ([0-9.]+);", "CFG_PHASE_NS")),
            "period": float(find(text, r"^\s*clk_period_ns = ([0-9.]+);", "the default clk period")),
            "test": find(text, r'^\s*test_name = "(\w+)";', "the default test"),
            "watchdog": watchdog}


def delay_ps(ns):
    # The simulator rounds every delay to the bench's precision of 1 ps.
    return math.floor(ns * 1000.0 + 0.5)


def first_meeting(start, step, other_start, other_step):
    common = math.gcd(step, other_step)
    offset = (other_start - start) % common
    if offset:
        return None, min(offset, common - offset)
    span, other_span = step // common, other_step // common
    time = start + step * ((other_start - start) // common * pow(span, -1, other_span) % other_span)
    while time < other_start:
        time += span * other_step
    return time, 0


def judge(test, period, cycles, bench):
    high = delay_ps(math.floor(period * 500.0 + 0.5) / 1000.0)
    low = delay_ps(math.floor(period * 1000.0 + 0.5) / 1000.0 - high / 1000.0)
    if high <= 0 or low <= 0:
        raise CheckError(f"clk period {period} ns gives {low} ps low and {high} ps high")
    cfg_half, cfg_phase = delay_ps(bench["cfg_period"] / 2.0), delay_ps(bench["cfg_phase"])
    found = [(first_meeting(start, low + high, other_start, 2 * cfg_half), clk_edge, cfg_edge)
             for clk_edge, start in (("rising", low), ("falling", low + high))
             for cfg_edge, other_start in (("rising", cfg_phase), ("falling", cfg_phase + cfg_half))]
    meetings = sorted((time, clk_edge, cfg_edge) for (time, _), clk_edge, cfg_edge in found if time is not None)
    watchdog = delay_ps(cycles * period)
    line = f"{test:<12} clk {period:.3f} ns (low {low} ps, high {high} ps)  watchdog {watchdog / 1000.0:10.3f} ns  "
    if meetings:
        time, clk_edge, cfg_edge = meetings[0]
        print(line + f"shared edge at {time / 1000.0:.3f} ns (clk {clk_edge}, cfg_clk {cfg_edge}), "
              f"{'inside' if time <= watchdog else 'beyond'} the watchdog  FAIL")
        return False
    print(line + f"no shared edge, closest {min(distance for (_, distance), _, _ in found)} ps  pass")
    return True


def check(design_paths, bench_path):
    bench = read_bench(bench_path)
    passed = True
    for path in design_paths:
        design = json.loads(path.read_text())
        # Sign-off adds +period_ns of the first clock after each run's own plusargs, so that period
        # applies where a run gives none, and the bench's default applies to a plain simulator run.
        fallback = {bench["period"]} | {float(clock["period_ns"]) for clock in design["clocks"][:1] if clock["period_ns"]}
        print(f"{path}: {len(design['bench']['plusargs'])} runs")
        for plusargs in design["bench"]["plusargs"]:
            # The bench takes the first of repeated plusargs, as the dict of the reversed list does.
            words = dict(reversed([word.lstrip("+").split("=", 1) for word in plusargs.split() if "=" in word]))
            test = words.get("test", bench["test"])
            cycles = bench["watchdog"].get(test, bench["watchdog"]["default"])
            for period in [float(words["period_ns"])] if "period_ns" in words else sorted(fallback):
                passed &= judge(test, period, cycles, bench)
    return passed


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        design = json.loads((ROOT / "designs" / "sod_tile_1200.json").read_text())
        for name, period in [("at_833", " +period_ns=0.833"), ("at_832", " +period_ns=0.832"), ("no_period", "")]:
            design["bench"]["plusargs"] = ["+test=gaps" + period]
            (folder / f"{name}.json").write_text(json.dumps(design))
        (folder / "bench.sv").write_text(BENCH.read_text().replace("CFG_PHASE_NS = 1.373", "CFG_PHASE_NS = 1.3x3"))
        return design_db.run_cases(Path(__file__), [
            ("clk at 0.833 ns", [folder / "at_833.json"], 1, "shared edge at 317.373 ns"),
            ("clk at 0.832 ns", [folder / "at_832.json"], 0, "no shared edge, closest 3 ps"),
            ("no period, first clock at 0.833 ns", [folder / "no_period.json"], 1, "shared edge"),
            ("unparsed CFG_PHASE_NS", [folder / "at_832.json", "--bench", folder / "bench.sv"], 1, "find CFG_PHASE_NS"),
            ("missing design", [folder / "none.json"], 1, "cannot run"),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="*", help="design JSON files")
    parser.add_argument("--bench", default=BENCH, help="testbench source")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        if not args.designs:
            raise CheckError("no design JSON given")
        passed = check([Path(path) for path in args.designs], Path(args.bench))
    except (CheckError, OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"bench_period: FAIL, cannot run: {error}")
        return 1
    print("bench_period: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
