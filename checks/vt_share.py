#!/usr/bin/env python3
"""SLVT share of the cells of each level and of the whole array."""

import argparse
import sys
import tempfile
from pathlib import Path

import design_db
from design_db import CheckError, FLAVOUR, PHYSICAL, TILES

LIMIT_PCT = 28.0
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_flavours(design):
    counts = {"L": 0, "R": 0, "SL": 0, "physical": 0}
    for master in design.kit_cells().values():
        if PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[FLAVOUR.search(master).group(1)] += 1
    others = [m for i, m in design.masters.items() if not FLAVOUR.search(m) and i not in design.tiles()]
    if others:
        raise CheckError(f"{design.source}: {len(others)} cells of no kit flavour, such as {others[0]}")
    if counts["L"] + counts["R"] + counts["SL"] == 0:
        raise CheckError(f"{design.source}: no logic cells")
    return counts


def report(label, counts):
    cells = counts["L"] + counts["R"] + counts["SL"]
    share = 100.0 * counts["SL"] / cells
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"{label:<28} cells {cells:>8}  LVT {counts['L']:>8}  RVT {counts['R']:>6}  "
          f"SLVT {counts['SL']:>7}  SLVT share {share:5.1f}%  limit {LIMIT_PCT:.0f}%  {verdict}")
    return verdict == "pass"


def check(tile_path, array_path):
    tile = design_db.read_design(tile_path)
    array = design_db.read_design(array_path)
    if tile.name != "sod_tile" or array.name != "sod_array":
        raise CheckError(f"expected sod_tile and sod_array, read {tile.name} and {array.name}")
    if len(array.tiles()) != TILES:
        raise CheckError(f"{array_path}: {len(array.tiles())} tile instances, not {TILES}")
    tile_counts = count_flavours(tile)
    top_counts = count_flavours(array)
    whole = {key: TILES * tile_counts[key] + top_counts[key] for key in tile_counts}
    print(f"inputs: {tile_path}, {array_path} (physical cells left out: tile "
          f"{tile_counts['physical']}, top {top_counts['physical']})")
    results = [report("sod_tile", tile_counts),
               report("sod_array top level", top_counts),
               report(f"array ({TILES} x tile + top)", whole)]
    return all(results)


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        # Tile at 40% SLVT, top at 0%
        tile_cells = {f"u_{index}": "INVx1_ASAP7_75t_SL" if index < 4 else "INVx1_ASAP7_75t_L" for index in range(10)}
        design_db.write_def(folder / "bad_tile.def", "sod_tile", tile_cells, {})
        top_cells = {f"u_tile[{index}]": "sod_tile" for index in range(TILES)}
        top_cells.update({f"u_top_{index}": "BUFx2_ASAP7_75t_L" for index in range(8)})
        design_db.write_def(folder / "array.def", "sod_array", top_cells, {})
        tile_cells = {f"u_{index}": "INVx1_ASAP7_75t_SL" if index < 2 else "INVx1_ASAP7_75t_R" for index in range(10)}
        design_db.write_def(folder / "good_tile.def", "sod_tile", tile_cells, {})
        (folder / "broken_tile.def").write_text((folder / "good_tile.def").read_text().replace("COMPONENTS 10", "COMPONENTS 11"))
        script = Path(__file__)
        return design_db.run_cases(script, [
            ("tile at 40% SLVT", ["--tile", folder / "bad_tile.def", "--array", folder / "array.def"], 1),
            ("tile at 20% SLVT", ["--tile", folder / "good_tile.def", "--array", folder / "array.def"], 0),
            ("missing tile DEF", ["--tile", folder / "none.def", "--array", folder / "array.def"], 1),
            ("miscounted section", ["--tile", folder / "broken_tile.def", "--array", folder / "array.def"], 1),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=design_db.default_input("sod_tile"), help="tile DEF or netlist")
    parser.add_argument("--array", default=design_db.default_input("sod_array"), help="top DEF or netlist")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(Path(args.tile), Path(args.array))
    except (CheckError, OSError, ValueError) as error:
        print(f"vt_share: FAIL, cannot run: {error}")
        return 1
    print("vt_share: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
