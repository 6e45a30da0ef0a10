#!/usr/bin/env python3
"""LLR fields that the rounding change moves, against the misses that the testbench lists."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FIELDS = 64
FIELD_BITS = 6
WORD_BITS = 192
TERMINATOR = 0xFF

MISS = re.compile(r"^LLR MISS (\w+) word (\d+) field (\d+) got (-?\d+) expected (-?\d+)$")
CASE = re.compile(r"^bench \w+: case (\w+), (\d+) words(, tables A and B)?$")
COUNT = re.compile(r"^BENCH FAIL \w+: (\d+) LLR fields differ \(.*\)$")
PASSED = "BENCH PASS"
ACCEPTED = (re.compile(r"^bench \w+: "), re.compile(r"^FIGURE \w+ [\d.]+$"), re.compile(r"^- "))


class MoveError(Exception):
    pass


def load_model(path, name):
    if not path.is_file():
        raise MoveError(f"missing model {path}")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def signed_field(word, field):
    value = (word >> (FIELD_BITS * field)) & ((1 << FIELD_BITS) - 1)
    return value - (1 << FIELD_BITS) if value >> (FIELD_BITS - 1) else value


def read_hex(path):
    if not path.is_file():
        raise MoveError(f"missing case file {path}")
    try:
        return [int(line, 16) for line in path.read_text().split()]
    except ValueError as error:
        raise MoveError(f"{path}: {error}") from None


# cases

def read_case(cases, name):
    if not (cases / f"{name}.out.hex").is_file() and (cases / f"{name}.out_a.hex").is_file():
        raise MoveError(f"case {name} has two tables, so the testbench decides which words it checks")
    gaps, words = [], []
    for line in read_hex(cases / f"{name}.in.hex"):
        if line >> 200 == TERMINATOR:
            break
        gaps.append(line >> 200)
        words.append(line & ((1 << WORD_BITS) - 1))
    else:
        raise MoveError(f"{name}.in.hex has no terminator")
    levels = read_hex(cases / f"{name}.levels.hex")
    table = tuple(signed_field(level, 0) for level in levels)
    return gaps, words, table, read_hex(cases / f"{name}.out.hex")


class Expectation:
    """Moved fields of each case, as (case, word, field, got, expected)."""

    def __init__(self, released, patched, cases):
        self.released = released
        self.patched = patched
        self.cases = cases
        self.known = {}

    def moved(self, name):
        if name not in self.known:
            self.known[name] = self.compute(name)
        return self.known[name]

    def compute(self, name):
        gaps, words, table, stored = read_case(self.cases, name)
        stream = self.released.stream_from_gaps(gaps, words)
        before = [llr for _, llr in self.released.run_stream(stream, table)]
        if before != stored:
            raise MoveError(f"the released model does not give {name}.out.hex in {self.cases}")
        after = [llr for _, llr in self.patched.run_stream(stream, table)]
        moved = set()
        for index, (old, new) in enumerate(zip(before, after)):
            for field in range(FIELDS):
                if signed_field(old, field) != signed_field(new, field):
                    moved.add((name, index, field, signed_field(new, field), signed_field(old, field)))
        return moved


# logs

def read_log(label, text):
    """Misses, case names and problems of one run log."""
    misses = set()
    cases = []
    problems = []
    result = None
    count = None
    lines = text.splitlines()
    if not any(line.strip() for line in lines):
        return misses, cases, [f"{label}: empty log"]

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        miss = MISS.match(line)
        case = CASE.match(line)
        counted = COUNT.match(line)
        if miss:
            key = (miss.group(1), *map(int, miss.groups()[1:]))
            if key in misses:
                problems.append(f"{label} line {number}: listed twice: {line}")
            misses.add(key)
        elif case:
            if case.group(3):
                problems.append(f"{label} line {number}: case {case.group(1)} has two tables")
            cases.append(case.group(1))
        elif counted or line == PASSED:
            if result is not None:
                problems.append(f"{label} line {number}: a second result line: {line}")
            result = line
            count = int(counted.group(1)) if counted else 0
        elif not any(pattern.match(line) for pattern in ACCEPTED):
            problems.append(f"{label} line {number}: unparsed: {line[:120]}")

    if result is None:
        problems.append(f"{label}: no result line, the run did not finish")
    elif count != len(misses):
        problems.append(f"{label}: the run counts {count} LLR fields, {len(misses)} are listed")
    if not cases:
        problems.append(f"{label}: no case")
    return misses, cases, problems


def judge(logs, expectation, quiet=False):
    """True when the listed misses are exactly the moved fields and there are some."""
    def say(text):
        if not quiet:
            print(text)

    seen = set()
    cases = []
    problems = []
    for label, text in logs:
        if text is None:
            problems.append(f"{label}: missing log")
            continue
        misses, named, found = read_log(label, text)
        problems += found
        seen |= misses
        for name in named:
            if name in cases:
                problems.append(f"{label}: case {name} ran twice")
            else:
                cases.append(name)

    expected = set()
    for name in cases:
        try:
            expected |= expectation.moved(name)
        except MoveError as error:
            problems.append(str(error))

    for name in cases:
        moved = [key for key in expected if key[0] == name]
        words = len({key[1] for key in moved})
        listed = sum(1 for key in seen if key[0] == name)
        say(f"  {name:<12} {len(moved):6d} fields moved in {words:5d} words, {listed:6d} listed by the testbench")
    say(f"  {'total':<12} {len(expected):6d} fields moved, {len(seen):6d} listed")

    missing = sorted(expected - seen)
    extra = sorted(seen - expected)
    for key in missing[:10]:
        problems.append("moved but not listed: case {} word {} field {} got {} expected {}".format(*key))
    for key in extra[:10]:
        problems.append("listed but not moved: case {} word {} field {} got {} expected {}".format(*key))
    if len(missing) > 10 or len(extra) > 10:
        problems.append(f"{len(missing)} moved fields not listed, {len(extra)} listed fields not moved")
    if not expected:
        problems.append("no LLR field moves in the cases of these logs")
    for problem in problems:
        say(f"  {problem}")
    return not problems


def read_logs(paths):
    logs = []
    for path in paths:
        path = Path(path)
        logs.append((path.name, path.read_text(errors="replace") if path.is_file() else None))
    return logs


# self-test

def self_test(logs, expectation):
    """The check must pass on the logs and fail on each spoiled copy of them."""
    good = [log for log in logs if log[1] is not None]
    listing = [i for i, (_, text) in enumerate(good) if any(MISS.match(line) for line in text.splitlines())]
    if len(good) != len(logs) or not listing:
        print("self-test: FAIL, cannot run: it needs logs that list moved fields")
        return False
    target = listing[0]
    label, text = good[target]
    lines = text.splitlines()
    first = next(i for i, line in enumerate(lines) if MISS.match(line))
    counted = next((i for i, line in enumerate(lines) if COUNT.match(line)), None)
    if counted is None or counted < first:
        print(f"self-test: FAIL, cannot run: {label} has no count line after its misses")
        return False
    count = int(COUNT.match(lines[counted]).group(1))

    # The count line follows every edit, so that only the comparison can tell.
    def spoiled(edit, change):
        copy = list(lines)
        copy[counted] = copy[counted].replace(f": {count} LLR", f": {count + change} LLR", 1)
        copy[first:first + 1] = edit
        variant = list(good)
        variant[target] = (label, "\n".join(copy) + "\n")
        return variant

    def without_target(replacement):
        return [(label, replacement)] + [log for i, log in enumerate(good) if i != target]

    # a field of the same word that did not move
    name, word = MISS.match(lines[first]).group(1), int(MISS.match(lines[first]).group(2))
    moved = {(key[1], key[2]) for key in expectation.moved(name)}
    still = next((field for field in range(FIELDS) if (word, field) not in moved), None)
    if still is None:
        print(f"self-test: FAIL, cannot run: every field of {name} word {word} moved")
        return False
    extra = f"LLR MISS {name} word {word} field {still} got 0 expected 1"

    cases = [
        ("logs as they are", good, True),
        (f"one moved field taken out of {label}", spoiled([], -1), False),
        (f"one field that did not move added to {label}", spoiled([lines[first], extra], +1), False),
        (f"an unparsed line in {label}", spoiled([lines[first], "%Error: sod_array_tb.sv:1: assertion"], 0), False),
        (f"{label} empty", without_target(""), False),
        (f"{label} missing", without_target(None), False),
    ]
    wrong = 0
    for what, variant, should_pass in cases:
        passed = judge(variant, expectation, quiet=True)
        wrong += passed != should_pass
        print(f"self-test {what}: {'PASS' if passed else 'FAIL'}, {'as expected' if passed == should_pass else 'WRONG'}")
    print(f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="root of the patched copy")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="cases the testbench ran")
    parser.add_argument("--self-test", action="store_true", help="also spoil the logs and expect failures")
    parser.add_argument("logs", nargs="+", help="testbench logs of runs with +llr_misses")
    arguments = parser.parse_args()

    try:
        released = load_model(ROOT / "model" / "sod_model.py", "released_model")
        patched = load_model(Path(arguments.patched) / "model" / "sod_model.py", "patched_model")
    except MoveError as error:
        print(f"moved LLRs: FAIL, cannot run: {error}")
        return 1
    expectation = Expectation(released, patched, Path(arguments.cases))
    logs = read_logs(arguments.logs)
    if arguments.self_test:
        return 0 if self_test(logs, expectation) else 1
    passed = judge(logs, expectation)
    print(f"moved LLRs: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
