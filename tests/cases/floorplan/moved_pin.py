#!/usr/bin/env python3
"""Writes a copy of a placed tile DEF with smp_out_data[0] one M4 track off its west twin."""

import re
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = round(0.048 * dbu)
    pattern = re.compile(r"(- smp_out_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    moved, count = pattern.subn(
        lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + shift}{match.group(4)}",
        text, count=1)
    if count != 1:
        sys.exit(f"smp_out_data[0] not found in {source}")
    target.write_text(moved)


if __name__ == "__main__":
    main()
