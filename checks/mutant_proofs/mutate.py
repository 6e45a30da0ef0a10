#!/usr/bin/env python3
"""Copy one RTL module under a new name with one change applied by hand."""
import argparse
import re
import sys


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {what} {old!r} matches {count} times, expected exactly once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module to copy")
    parser.add_argument("--rename", required=True, help="name of the copy")
    parser.add_argument("--old", required=True, action="append", help="text to change, found exactly once")
    parser.add_argument("--new", required=True, action="append", help="replacement text")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    declaration = re.compile(rf"^module\s+{re.escape(args.module)}\b", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        sys.exit(f"mutate: module {args.module} not declared exactly once in {args.source}")
    text = declaration.sub(f"module {args.rename}", text)
    if len(args.old) != len(args.new):
        sys.exit("mutate: every --old needs one --new")
    for old, new in zip(args.old, args.new):
        text = replace_once(text, old, new, "pattern")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
