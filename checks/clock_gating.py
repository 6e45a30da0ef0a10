#!/usr/bin/env python3
"""Share of the flops of each level that a clock gate drives."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import design_db
from design_db import CheckError, TILES

LIMIT_PCT = 90.0
MAX_DEPTH = 64


def clock_source(netlist, inst):
    """('gate', name) or ('port', name) behind a flop's clock pin, through buffers and inverters."""
    net = netlist.design.pins[inst].get("CLK")
    if net is None:
        raise CheckError(f"flop {inst} has no clock net")
    for _ in range(MAX_DEPTH):
        driver = netlist.driver(net)
        if driver is None:
            raise CheckError(f"clock net {net} of {inst} has no driver")
        cell, pin = driver
        if cell is None:
            return "port", pin
        master = netlist.design.masters[cell]
        if master.startswith("ICG"):
            return "gate", cell
        if design_db.is_buffer(master) or design_db.is_inverter(master):
            inputs = list(netlist.input_pins(cell).values())
            if len(inputs) != 1:
                raise CheckError(f"clock buffer {cell} has {len(inputs)} inputs")
            net = inputs[0]
            continue
        return "other", f"{cell} ({master})"
    raise CheckError(f"clock of {inst} is deeper than {MAX_DEPTH} cells")


def measure(path, tile_abstract):
    design = design_db.read_design(path)
    netlist = design_db.Netlist(design, design_db.level_library(design, tile_abstract))
    flops = [inst for inst, master in design.kit_cells().items() if design_db.is_flop(master)]
    if not flops:
        raise CheckError(f"{path}: no flops")
    gated = 0
    ungated = Counter()
    for inst in flops:
        kind, name = clock_source(netlist, inst)
        if kind == "gate":
            gated += 1
        else:
            ungated[re.sub(r"\[\d+\]", "[*]", inst.split(".")[0]) + f" <- {kind} {name}"] += 1
    return design, len(flops), gated, ungated


def line(label, flops, gated):
    share = 100.0 * gated / flops
    verdict = "pass" if share >= LIMIT_PCT else "FAIL"
    print(f"{label:<28} flops {flops:>7}  gated {gated:>7}  ungated {flops - gated:>6}  "
          f"gated share {share:5.1f}%  limit >= {LIMIT_PCT:.0f}%  {verdict}")
    return verdict == "pass"


def check(tile_path, array_path, tile_abstract):
    results = []
    figures = {}
    for path in (tile_path, array_path):
        design, flops, gated, ungated = measure(path, tile_abstract)
        figures[design.name] = (flops, gated)
        label = "sod_array top level" if design.name == "sod_array" else design.name
        results.append(line(label, flops, gated))
        for group, count in ungated.most_common(6):
            print(f"    ungated: {count:>5}  {group}")
    if set(figures) != {"sod_tile", "sod_array"}:
        raise CheckError(f"expected a sod_tile and a sod_array input, read {sorted(figures)}")
    tile_flops, tile_gated = figures["sod_tile"]
    top_flops, top_gated = figures["sod_array"]
    results.append(line(f"array ({TILES} x tile + top)", TILES * tile_flops + top_flops,
                        TILES * tile_gated + top_gated))
    return all(results)


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        def level(name, gated_flops, plain_flops, extra_cells=None):
            cells = {"u_gate": "ICGx1_ASAP7_75t_L", "u_clock_buffer": "BUFx4_ASAP7_75t_L"}
            nets = {"clk": [("PIN", "clk"), ("u_gate", "CLK"), ("u_clock_buffer", "A")],
                    "gated_clk": [("u_gate", "GCLK")], "buffered_clk": [("u_clock_buffer", "Y")]}
            for index in range(gated_flops):
                cells[f"u_gated_q_{index}"] = "DFFHQNx1_ASAP7_75t_L"
                nets["gated_clk"].append((f"u_gated_q_{index}", "CLK"))
            for index in range(plain_flops):
                cells[f"u_plain_q_{index}"] = "SDFHx1_ASAP7_75t_L"
                nets["buffered_clk"].append((f"u_plain_q_{index}", "CLK"))
            cells.update(extra_cells or {})
            design_db.write_def(folder / f"{name}_{gated_flops}_{plain_flops}.def", name, cells, nets,
                                {"clk": "INPUT"})
            return folder / f"{name}_{gated_flops}_{plain_flops}.def"

        tiles = {f"u_tile[{index}]": "sod_tile" for index in range(TILES)}
        abstract = folder / "sod_tile.lef"
        design_db.write_tile_lef(abstract, {"clk": "INPUT"})
        bad_tile = level("sod_tile", 8, 2)
        good_tile = level("sod_tile", 19, 1)
        array = level("sod_array", 10, 0, tiles)
        script = Path(__file__)
        return design_db.run_cases(script, [
            ("tile at 80% gated", ["--tile", bad_tile, "--array", array, "--tile-lef", abstract], 1),
            ("tile at 95% gated", ["--tile", good_tile, "--array", array, "--tile-lef", abstract], 0),
            ("missing array DEF", ["--tile", good_tile, "--array", folder / "none.def", "--tile-lef", abstract], 1),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=design_db.default_input("sod_tile"), help="tile DEF or netlist")
    parser.add_argument("--array", default=design_db.default_input("sod_array"), help="top DEF or netlist")
    parser.add_argument("--tile-lef", default=design_db.tile_lef(), help="tile abstract for the top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(Path(args.tile), Path(args.array), Path(args.tile_lef))
    except (CheckError, OSError, ValueError) as error:
        print(f"clock_gating: FAIL, cannot run: {error}")
        return 1
    print("clock_gating: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
