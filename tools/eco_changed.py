#!/usr/bin/env python3
"""Changed registers of an ECO, from the equivalence report of the released and patched synthesis."""

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path


class ReportError(Exception):
    pass


def read_changed(report_path, netlist_path, pattern):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {report_path}: {error}")
    diagnosis = report.get("diagnosis")
    if report.get("verdict") != "NOT-EQUIVALENT" or not isinstance(diagnosis, dict):
        raise ReportError(f"{report_path}: verdict {report.get('verdict')}, where the patch must change registers")
    if diagnosis.get("undecided") != 0 or diagnosis.get("open"):
        raise ReportError(f"{report_path}: undecided points remain")
    found = diagnosis.get("failing_found")
    listed = {entry["golden"].rsplit(":", 1)[0] for entry in diagnosis.get("failing", [])}
    if not isinstance(found, int) or found == 0 or not listed:
        raise ReportError(f"{report_path}: no failing point listed")

    # The matching registers of the patched netlist
    text = Path(netlist_path).read_text()
    registers = sorted({name for name in re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.M)
                        if re.fullmatch(pattern, name)})
    outside = sorted(listed - set(registers))
    if outside:
        raise ReportError(f"{len(outside)} differing registers outside the pattern, for example {outside[0]}")
    if found != len(registers):
        raise ReportError(f"{found} registers differ, where the pattern matches {len(registers)}")
    return registers


def self_test():
    failures = 0
    netlist = "module t;\n  DFF \\a[0]$_DFF_P_  (.D(x));\n  DFF \\a[1]$_DFF_P_  (.D(y));\n  DFF \\b$_DFF_P_  (.D(z));\nendmodule\n"
    good = {"verdict": "NOT-EQUIVALENT", "diagnosis": {"undecided": 0, "open": [], "failing_found": 2,
            "failing": [{"golden": "a[0]$_DFF_P_:data"}]}}
    cases = {
        "equivalent": {"verdict": "EQUIVALENT"},
        "undecided": {**good, "diagnosis": {**good["diagnosis"], "undecided": 1}},
        "count": {**good, "diagnosis": {**good["diagnosis"], "failing_found": 3}},
        "outside": {**good, "diagnosis": {**good["diagnosis"], "failing": [{"golden": "b$_DFF_P_:data"}]}},
    }
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "n.v").write_text(netlist)
        (folder / "r.json").write_text(json.dumps(good))
        if read_changed(folder / "r.json", folder / "n.v", r"a\[\d\]\$_DFF_P_") != ["a[0]$_DFF_P_", "a[1]$_DFF_P_"]:
            print("self-test: good report misread")
            failures += 1
        for label, report in cases.items():
            (folder / "r.json").write_text(json.dumps(report))
            try:
                read_changed(folder / "r.json", folder / "n.v", r"a\[\d\]\$_DFF_P_")
                print(f"self-test: {label} passed")
                failures += 1
            except ReportError as error:
                print(f"self-test: {label} fails as it must: {error}")
    print("eco_changed self-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report")
    parser.add_argument("--netlist")
    parser.add_argument("--registers", help="pattern of the registers the patch may change")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        registers = read_changed(args.report, args.netlist, args.registers)
    except ReportError as error:
        print(f"eco_changed: {error}")
        return 1
    Path(args.out).write_text("\n".join(registers) + "\n")
    print(f"eco_changed: {len(registers)} registers change their next state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
