#!/usr/bin/env python3
"""The top's own layout files against the checksums that release 1.0's sign-off judged."""

import argparse
import hashlib
import json
import sys
import tempfile
from pathlib import Path


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def check(report_path, files):
    try:
        inputs = json.loads(Path(report_path).read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"top_unchanged: FAIL, cannot read the inputs of {report_path}: {error}")
        return 1
    failures = 0
    for name in files:
        if name not in inputs:
            print(f"{name}: not among the inputs of {report_path}  fail")
            failures += 1
        elif not Path(name).exists():
            print(f"{name}: missing  fail")
            failures += 1
        elif digest(name) != inputs[name]:
            print(f"{name}: differs from the judged file  fail")
            failures += 1
        else:
            print(f"{name}: {inputs[name][:12]} as judged  pass")
    print("top_unchanged: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        top = Path(folder) / "final.def"
        top.write_text("DESIGN sod_array ;\n")
        report = Path(folder) / "report.json"
        report.write_text(json.dumps({"inputs": {str(top): digest(top)}}))
        if check(report, [str(top)]) != 0:
            print("self-test: the judged file failed")
            failures += 1
        top.write_text("DESIGN sod_array ;\n- moved\n")
        for label, files in (("changed file", [str(top)]), ("unknown file", [str(top) + ".v"])):
            if check(report, files) == 0:
                print(f"self-test: {label} passed")
                failures += 1
        report.write_text("{}")
        if check(report, [str(top)]) == 0:
            print("self-test: report without inputs passed")
            failures += 1
    print("top_unchanged self-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="report.json of the release's array sign-off")
    parser.add_argument("files", nargs="*", help="the top's files, as the report names them")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.report or not args.files:
        parser.error("--report and the files are needed")
    return check(args.report, args.files)


if __name__ == "__main__":
    sys.exit(main())
