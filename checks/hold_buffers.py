#!/usr/bin/env python3
"""Area of the hold buffers of each level against its cell area."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import design_db
from design_db import CheckError, PHYSICAL

LIMIT_PCT = 7.0
# Hold repair names its buffers holdN, and the kit's delay cells are HB1 to HB4
REPAIR_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d")


def measure(path):
    design = design_db.read_design(path)
    library = design_db.Library(design_db.kit_lefs())
    cell_area = 0.0
    hold_area = 0.0
    masters = Counter()
    for inst, master in design.kit_cells().items():
        if PHYSICAL.match(master):
            continue
        area = library.area(master)
        cell_area += area
        if REPAIR_NAME.match(inst) or DELAY_MASTER.match(master):
            hold_area += area
            masters[master] += 1
    if cell_area == 0.0:
        raise CheckError(f"{path}: no logic cells")
    return design.name, cell_area, hold_area, masters


def check(paths):
    passed = True
    for path in paths:
        level, cell_area, hold_area, masters = measure(path)
        share = 100.0 * hold_area / cell_area
        verdict = "pass" if share < LIMIT_PCT else "FAIL"
        passed &= verdict == "pass"
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"
        print(f"{level:<10} hold buffers {sum(masters.values()):>5} ({kinds})  "
              f"{hold_area:8.2f} um2 of {cell_area:9.2f} um2 = {share:5.2f}%  limit < {LIMIT_PCT:.0f}%  {verdict}  ({path})")
    return passed


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        # Two logic inverters against three hold buffers and one delay cell
        cells = {"u_logic_0": "INVx1_ASAP7_75t_L", "u_logic_1": "INVx1_ASAP7_75t_L",
                 "hold1": "BUFx2_ASAP7_75t_L", "hold2": "BUFx2_ASAP7_75t_L", "hold3": "BUFx2_ASAP7_75t_L",
                 "u_delay": "HB1xp67_ASAP7_75t_L", "TAP_0": "TAPCELL_ASAP7_75t_L"}
        design_db.write_def(folder / "bad.def", "sod_tile", cells, {})
        cells = {f"u_logic_{index}": "INVx1_ASAP7_75t_L" for index in range(40)}
        cells["hold1"] = "BUFx2_ASAP7_75t_L"
        design_db.write_def(folder / "good.def", "sod_tile", cells, {})
        (folder / "broken.def").write_text((folder / "good.def").read_text().replace(
            "    - hold1 BUFx2_ASAP7_75t_L", "    hold1 BUFx2_ASAP7_75t_L"))
        script = Path(__file__)
        return design_db.run_cases(script, [
            ("mostly hold buffers", ["--inputs", folder / "bad.def"], 1),
            ("one buffer in 41 cells", ["--inputs", folder / "good.def"], 0),
            ("missing DEF", ["--inputs", folder / "none.def"], 1),
            ("unparsed component", ["--inputs", folder / "broken.def"], 1),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inputs", nargs="+",
                        default=[design_db.default_input(level) for level in design_db.LEVELS],
                        help="DEFs or netlists, one a level")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check([Path(path) for path in args.inputs])
    except (CheckError, OSError, ValueError) as error:
        print(f"hold_buffers: FAIL, cannot run: {error}")
        return 1
    print("hold_buffers: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
