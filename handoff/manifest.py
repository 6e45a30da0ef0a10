#!/usr/bin/env python3
"""Manifest of the hand-off folder against the sign-off reports of both levels."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
from datetime import datetime, timezone
from pathlib import Path

import handoff_db
from handoff_db import CheckError, ROOT

NAME = "manifest"
LEVELS = ("sod_tile", "sod_array")
CHECKS = ("gds_readback", "netlist_load", "lef_check", "liberty_check")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_of(source):
    """Flow stage that wrote a build file, and its log."""
    path = Path(source)
    if path.parts[0] == "constraints" or path.parent.name == "constraints":
        return "source", None
    if path.parent.name == "pnr" and path.name in ("final.v", "final.spef", "final.def"):
        # The ECO stage writes the ECO tile's outputs in place of the final stage
        if "eco" in path.parts:
            return "eco", path.parent / "eco.log"
        return "7_final", path.parent / "7_final.log"
    # A level's GDS, and the ECO top's, which merges the ECO tile into the released top
    if path.name == "final.gds" and (path.parent.name == "pnr" or path.parts[-3:-1] == ("eco", "sod_array")):
        return "gds", path.parent / "gds.log"
    corner = re.fullmatch(r"sod_tile_(SS|TT|FF)\.lib", path.name)
    if path.parent.name == "views" and corner:
        return f"views_{corner.group(1)}", path.parent / f"views_{corner.group(1)}.log"
    # The abstract is written in the session of the SS view
    if path.parent.name == "views" and path.name == "sod_tile.lef":
        return "views_SS", path.parent / "views_SS.log"
    raise CheckError(f"no flow stage known for {source}")


def read_report(level, path):
    if not Path(path).is_file():
        raise CheckError(f"no sign-off report of {level} at {path}: run make signoff")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}") from None
    for key in ("top", "verdict", "inputs", "not_run"):
        if key not in report:
            raise CheckError(f"{path}: no '{key}' in the report")
    if report["top"] != level:
        raise CheckError(f"{path}: report of {report['top']}, not {level}")
    if not isinstance(report["inputs"], dict) or not report["inputs"]:
        raise CheckError(f"{path}: empty 'inputs' map")
    return report


def check_verdict(log):
    lines = [line.strip() for line in Path(log).read_text().splitlines() if line.strip()] if Path(log).is_file() else []
    if not lines:
        return "missing"
    match = re.fullmatch(r"(\w+): (PASS|FAIL)\b.*", lines[-1])
    return match.group(2) if match else "unfinished"


def open_items(report):
    """The items of an OPEN verdict, each (check, item, reason); None if one is not a tool fault."""
    items = []
    for check, result in sorted(report.get("checks", {}).items()):
        if result.get("status") in ("fail", "error"):
            return None
        if result.get("status") != "open":
            continue
        for item in result.get("items", []):
            if item.get("status") == "pass":
                continue
            reason = item.get("pending") or ""
            if not reason.startswith("tool:"):
                return None
            items.append((check, item.get("name", "?"), reason))
    return items or None


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def build(handoff, copies, reports, logs, signoff_command, stand_ins=None):
    """Manifest lines and the list of misses.

    A level passes with sign-off's PASS. It passes with OPEN only where every open item is listed
    as a fault of the sign-off command ('tool:' in signoff/pending) and the own check that stands
    in for it (--stand-in LEVEL=LOG) ends in PASS; the manifest then names each open item."""
    stand_ins = stand_ins or {}
    misses = []
    lines = ["# Gladex-SOD hand-off manifest, tab-separated, format in handoff/README.rst"]

    commit = git("rev-parse", "HEAD").strip()
    state = "local-changes" if git("status", "--porcelain").strip() else "clean"
    lines.append(f"commit\t{commit}\t{state}")
    lines.append(f"date\t{datetime.now(timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}")
    try:
        result = subprocess.run([*shlex.split(signoff_command), "--version"], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"sign-off command: {error}") from None
    version = " ".join(result.stdout.split())
    if result.returncode or not version:
        raise CheckError(f"'{signoff_command} --version' gave exit {result.returncode}: {result.stderr.strip()[:80]}")
    lines.append(f"signoff-version\t{version}")
    print(f"commit {commit} ({state}), sign-off command {version}")

    # Sign-off of each level
    loaded = {}
    for level in LEVELS:
        path = reports.get(level)
        if path is None:
            raise CheckError(f"no sign-off report given for {level}")
        report = read_report(level, path)
        loaded[level] = (report, path)
        lines.append(f"level\t{level}\t{report['verdict']}\t{path}")
        differs = []
        for source, recorded in sorted(report["inputs"].items()):
            if not Path(source).is_file():
                differs.append(f"{source} missing")
            elif sha256(source) != recorded:
                differs.append(f"{source} changed")
        verdict_ok = report["verdict"] == "PASS"
        if report["verdict"] == "OPEN":
            items = open_items(report)
            stand_in = stand_ins.get(level)
            stand_in_verdict = check_verdict(stand_in) if stand_in else "none"
            for check, item, reason in items or []:
                lines.append(f"open\t{level}\t{check}:{item}\t{reason}")
                print(f"sign-off {level}: open {check}:{item}, listed as {reason[:60]}...")
            lines.append(f"stand-in\t{level}\t{stand_in_verdict}\t{stand_in or '-'}")
            print(f"sign-off {level}: stand-in check {stand_in or 'none'}: {stand_in_verdict}"
                  f"{'' if items else '; an open item is not a fault of the sign-off command'}")
            verdict_ok = items is not None and stand_in_verdict == "PASS"
        ok = verdict_ok and not report["not_run"] and not differs
        if not ok:
            misses.append(f"sign-off of {level}")
        print(f"sign-off {level}: verdict {report['verdict']}, {len(report['not_run'])} groups not run, "
              f"{len(report['inputs']) - len(differs)} of {len(report['inputs'])} inputs as read"
              f"{' (' + ', '.join(differs[:3]) + ')' if differs else ''}  expected PASS (or OPEN on tool faults "
              f"with a passing stand-in), 0, all  {'pass' if ok else 'FAIL'}")

    # Check logs
    for name in CHECKS:
        log = Path(logs) / f"{name}.log"
        verdict = check_verdict(log)
        lines.append(f"check\t{name}\t{verdict}\t{os.path.relpath(log, handoff)}")
        if verdict != "PASS":
            misses.append(f"check {name}")
        print(f"check {name}: {verdict} ({log})  {'pass' if verdict == 'PASS' else 'FAIL'}")

    # Files
    listed = set()
    for copy, source in copies:
        target = Path(handoff) / copy
        listed.add(Path(copy).as_posix())
        if not target.is_file():
            misses.append(f"{copy} missing")
            print(f"{copy}: missing  FAIL")
            continue
        digest = sha256(target)
        stage, log = stage_of(source)
        same_source = Path(source).is_file() and sha256(source) == digest
        log_text = "-" if log is None else log.as_posix()
        lines.append(f"file\t{copy}\t{target.stat().st_size}\t{digest}\t{source}\t{stage}\t{log_text}")
        key = os.path.normpath(source)
        readers = [level for level in LEVELS if key in loaded[level][0]["inputs"]]
        states = []
        for level in readers or [copy.split("/")[0]]:
            report, path = loaded[level] if level in loaded else ({"verdict": "none", "inputs": {}}, "-")
            recorded = report["inputs"].get(key)
            state = "not-read" if recorded is None else "same" if recorded == digest else "differs"
            lines.append(f"signoff\t{copy}\t{level}\t{report['verdict']}\t{path}\t{state}")
            states.append(f"{level} {state}")
        log_found = log is None or log.is_file()
        ok = same_source and log_found and not any(state.endswith(" differs") for state in states)
        if not ok:
            misses.append(copy)
        problems = [text for found, text in ((same_source, "copy differs from its source"),
                                             (log_found, f"no log {log}")) if not found]
        print(f"{copy}: {target.stat().st_size} bytes, sha256 {digest[:12]}, from {source} ({stage}), "
              f"sign-off {', '.join(states)}{'; ' + ', '.join(problems) if problems else ''}  "
              f"{'pass' if ok else 'FAIL'}")

    present = {path.relative_to(handoff).as_posix() for path in Path(handoff).rglob("*") if path.is_file()}
    logs_folder = Path(os.path.relpath(logs, handoff)).as_posix()
    unlisted = sorted(path for path in present - listed
                      if path != "MANIFEST" and not path.startswith(logs_folder + "/"))
    if unlisted:
        misses.append("unlisted files")
    print(f"files: {len(listed)} handed off, {len(unlisted)} not listed"
          f"{' (' + ', '.join(unlisted[:3]) + ')' if unlisted else ''}  expected 0  {'pass' if not unlisted else 'FAIL'}")
    lines.append(f"verdict\t{'FAIL' if misses else 'PASS'}")
    return lines, misses


def parse_pairs(entries, what):
    pairs = []
    for entry in entries:
        if "=" not in entry:
            raise CheckError(f"{what} '{entry}' is not NAME=PATH")
        name, path = entry.split("=", 1)
        pairs.append((name, path))
    return pairs


def self_test():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "signoff").write_text("#!/bin/sh\necho signoff 0.0\n")
        (folder / "signoff").chmod(0o755)

        def case(label, report_sha=None, verdict="PASS", drop_report=False, changed_copy=False, log_verdict="PASS",
                 extra_file=False, pending="tool: the command refuses this item", stand_in=None):
            base = folder / label
            pnr = base / "build/sod_array/pnr"
            pnr.mkdir(parents=True)
            (pnr / "final.gds").write_bytes(b"array layout")
            (pnr / "gds.log").write_text("stream out\n")
            (base / "constraints").mkdir()
            (base / "constraints/sod_tile.func.sdc").write_text("create_clock -period 1 clk\n")
            handoff = base / "handoff"
            (handoff / "sod_array").mkdir(parents=True)
            (handoff / "sod_tile").mkdir()
            (handoff / "sod_array/sod_array.gds").write_bytes(b"array layout" + (b" edited" if changed_copy else b""))
            (handoff / "sod_tile/sod_tile.func.sdc").write_text("create_clock -period 1 clk\n")
            if extra_file:
                (handoff / "sod_tile/notes.txt").write_text("stray\n")
            logs = handoff / "logs"
            logs.mkdir()
            for check_name in CHECKS:
                verdict_line = log_verdict if check_name == "lef_check" else "PASS"
                (logs / f"{check_name}.log").write_text(f"item  pass\n{check_name}: {verdict_line}\n")
            gds = os.path.normpath(pnr / "final.gds")
            sdc = os.path.normpath(base / "constraints/sod_tile.func.sdc")
            arguments = ["--handoff", handoff, "--logs", logs, "--signoff-command", folder / "signoff",
                         "--copy", f"sod_array/sod_array.gds={gds}", "--copy", f"sod_tile/sod_tile.func.sdc={sdc}"]
            for level in LEVELS:
                inputs = {gds: report_sha or sha256(gds)} if level == "sod_array" else {sdc: sha256(sdc)}
                report = base / f"{level}.json"
                if not (drop_report and level == "sod_tile"):
                    item = {"name": "run", "status": "error", "text": "refused", "pending": pending}
                    checks = {"frozen": {"status": "open", "items": [item]}} if verdict == "OPEN" else {}
                    report.write_text(json.dumps({"top": level, "verdict": verdict if level == "sod_array" else "PASS",
                                                  "not_run": [], "inputs": inputs, "checks": checks}))
                arguments += ["--report", f"{level}={report}"]
            if stand_in is not None:
                (base / "stand_in.log").write_text(f"file  as judged  pass\ntop_unchanged: {stand_in}\n")
                arguments += ["--stand-in", f"sod_array={base / 'stand_in.log'}"]
            return arguments

        cases = [
            ("files as sign-off read them", case("good"), 0),
            ("array GDS other than sign-off read", case("stale", report_sha="0" * 64), 1),
            ("no sign-off report of sod_tile", case("no_report", drop_report=True), 1),
            ("sign-off verdict FAIL", case("failed", verdict="FAIL"), 1),
            ("copy that differs from its source", case("edited", changed_copy=True), 1),
            ("a check that failed", case("check", log_verdict="FAIL"), 1),
            ("a file that is not listed", case("extra", extra_file=True), 1),
            ("OPEN on a tool fault with a passing stand-in", case("open_tool", verdict="OPEN", stand_in="PASS"), 0),
            ("OPEN on a tool fault without a stand-in", case("open_alone", verdict="OPEN"), 1),
            ("OPEN on a tool fault with a failing stand-in", case("open_failed", verdict="OPEN", stand_in="FAIL"), 1),
            ("OPEN on an item that is not a tool fault", case("open_other", verdict="OPEN", stand_in="PASS",
                                                              pending="the design misses this"), 1),
        ]
        return handoff_db.run_cases(Path(__file__), cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--logs", type=Path)
    parser.add_argument("--copy", action="append", default=[], help="handed-off path=build path")
    parser.add_argument("--report", action="append", default=[], help="level=sign-off report")
    parser.add_argument("--signoff-command", default="signoff")
    parser.add_argument("--stand-in", action="append", default=[],
                        help="level=log of the own check that stands in for its open tool items")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        copies = parse_pairs(args.copy, "--copy")
        if not copies:
            raise CheckError("no --copy given")
        reports = dict(parse_pairs(args.report, "--report"))
        stand_ins = dict(parse_pairs(args.stand_in, "--stand-in"))
        lines, misses = build(args.handoff, copies, reports, args.logs or args.handoff / "logs", args.signoff_command,
                              stand_ins)
    except (CheckError, OSError, ValueError) as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        return 1
    (args.handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"written: {args.handoff / 'MANIFEST'}, {sum(line.startswith('file') for line in lines)} files")
    if misses:
        print(f"misses: {', '.join(misses)}")
    return handoff_db.finish(NAME, not misses)


if __name__ == "__main__":
    sys.exit(main())
