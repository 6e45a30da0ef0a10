#!/usr/bin/env python3
"""Placed setup slack of a level against the placement bar of 5% of the period."""

import argparse
import sys
import tempfile
from pathlib import Path

PERIOD_PS = 952.0
BAR_SHARE = 0.05


def read_summary(path):
    figures = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[parts[0]] = float(parts[1])
    if "worst_setup_slack_ps" not in figures:
        raise ValueError(f"{path}: no worst_setup_slack_ps")
    return figures


def judge(level, path, period=PERIOD_PS):
    figures = read_summary(path)
    slack = figures["worst_setup_slack_ps"]
    bar = -BAR_SHARE * period
    verdict = "PASS" if slack >= bar else "FAIL"
    print(f"{verdict} {level}: placed worst setup slack {slack:.1f} ps, bar {bar:.1f} ps")
    return slack >= bar


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "summary.txt"
        bad.write_text("wns_ps -60.0\nworst_setup_slack_ps -60.0\n")
        if judge("self-test", bad):
            print("FAIL self-test: a slack of -60 ps passed")
            return False
        broken = Path(folder) / "broken.txt"
        broken.write_text("worst_setup_slack_ps\n")
        try:
            read_summary(broken)
        except ValueError as error:
            print(f"self-test: unreadable summary refused ({error})")
        else:
            print("FAIL self-test: an unreadable summary was accepted")
            return False
    print("PASS self-test")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS)
    parser.add_argument("summaries", nargs="*", help="LEVEL=PATH")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.summaries:
        print("FAIL: no summary given")
        return 1
    passed = True
    for item in args.summaries:
        level, _, path = item.partition("=")
        try:
            passed &= judge(level, path, args.period_ps)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
