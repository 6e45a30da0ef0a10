#!/usr/bin/env python3
"""Copies of a routed netlist for the equivalence check."""
import argparse
import re
import sys


def module_header(text):
    match = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        sys.exit("no module header")
    return match


def drop_outputs(text, ports):
    header = module_header(text)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's net stays as a wire, so its drivers are left in place unread.
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = pattern.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    return text


def swap_cell(text, old_cell, new_cell):
    pattern = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+\S+\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance of {old_cell}")
    name = match.group(2).strip(" (")
    print(f"{name}: {old_cell} -> {new_cell}")
    return text[:match.start()] + match.group(1) + new_cell + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", nargs=2, metavar=("OLD_CELL", "NEW_CELL"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.swap:
        text = swap_cell(text, *args.swap)
    if args.drop_output:
        text = drop_outputs(text, args.drop_output)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
