#!/usr/bin/env python3
"""Placed cells of the whole array by kind, against the leaf count of the netlists."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import design_db
from design_db import CheckError, TILES

# Kinds in table order, and whether the netlists hold them
KINDS = [
    ("logic", "logic and flops", True),
    ("clock gate", "clock gates (ICG)", True),
    ("clock tree", "clock tree buffers", True),
    ("hold", "hold buffers", True),
    ("repair", "repair buffers", True),
    ("lockup", "lock-up latches", True),
    ("tap", "tap cells and end caps", False),
    ("filler", "fillers", False),
    ("decap", "decaps", False),
]

# Names given by the flow
# Clock tree synthesis names its buffers clkbuf_*, and the top's own trunk is built by name
# (clk_trunk_*, clk_tap_*, clk_delay_*).
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clk_trunk_|clk_tap_|clk_delay_)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|port_buffer|max_length)\d+$")
LOCKUP_NAME = re.compile(r"lockup")
# Setup repair rebuilds some gates under remapN, which stay logic
REMAP_NAME = re.compile(r"^remap\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
RTL_NAME = re.compile(r"^[ug]_|\$_")

FILLER_MASTER = re.compile(r"^FILLER")
DECAP_MASTER = re.compile(r"^DECAP")
TAP_MASTER = re.compile(r"^TAPCELL")
GATE_MASTER = re.compile(r"^ICG")
LATCH_MASTER = re.compile(r"^(DLL|DHL)")
TIE_MASTER = re.compile(r"^TIE")
HOLD_MASTER = re.compile(r"^HB\d")


def classify(inst, master, drives_clock):
    """Kind of one kit cell, or None where no rule fits or two rules disagree."""
    buffer = design_db.is_buffer(master) or design_db.is_inverter(master)
    if FILLER_MASTER.match(master):
        return "filler"
    if DECAP_MASTER.match(master):
        return "decap"
    if TAP_MASTER.match(master):
        return "tap"
    if GATE_MASTER.match(master):
        return "clock gate"
    if LATCH_MASTER.match(master):
        return "lockup" if LOCKUP_NAME.search(inst) else None

    # A buffer on a clock net must carry a tree name, and a tree name must sit on a clock net
    if CLOCK_TREE_NAME.match(inst) or (buffer and drives_clock):
        return "clock tree" if buffer and drives_clock and CLOCK_TREE_NAME.match(inst) else None
    if HOLD_NAME.match(inst) or HOLD_MASTER.match(master):
        return "hold" if buffer else None
    if REPAIR_NAME.match(inst):
        return "repair" if buffer else None

    if TIE_MASTER.match(master) or design_db.is_flop(master):
        return "logic"
    if REMAP_NAME.match(inst) or SYNTHESIS_NAME.match(inst) or RTL_NAME.search(inst):
        return "logic"
    return None


def census(path, tile_abstract):
    design = design_db.read_design(path)
    if not design.net_uses:
        raise CheckError(f"{path}: no net carries a USE, so clock nets cannot be told (a DEF is needed)")
    library = design_db.level_library(design, tile_abstract)
    netlist = design_db.Netlist(design, library)
    clock_nets = {net for net, use in design.net_uses.items() if use == "CLOCK"}
    if not clock_nets:
        raise CheckError(f"{path}: no net with USE CLOCK")

    counts = Counter()
    logic = Counter()
    unclassified = []
    tiles = design.tiles()
    for inst, master in design.masters.items():
        if inst in tiles:
            continue
        drives_clock = any(net in clock_nets for net in netlist.output_pins(inst).values())
        kind = classify(inst, master, drives_clock)
        if kind is None:
            unclassified.append(f"{inst} ({master}{', on a clock net' if drives_clock else ''})")
            continue
        counts[kind] += 1
        logic["flops"] += design_db.is_flop(master)
        logic["tie cells"] += TIE_MASTER.match(master) is not None
        logic["remapped gates"] += REMAP_NAME.match(inst) is not None
    return design, counts, logic, unclassified


def leaf_names(path, level):
    netlist = design_db.read_design(path)
    if netlist.name != level:
        raise CheckError(f"{path}: module {netlist.name}, not {level}")
    return {inst for inst, master in netlist.masters.items() if master != "sod_tile"}, len(netlist.tiles())


def check(tile_def, array_def, tile_netlist, array_netlist, tile_abstract):
    tile, tile_counts, tile_logic, tile_unknown = census(tile_def, tile_abstract)
    array, top_counts, top_logic, top_unknown = census(array_def, tile_abstract)
    if tile.name != "sod_tile" or array.name != "sod_array":
        raise CheckError(f"expected sod_tile and sod_array, read {tile.name} and {array.name}")
    if len(array.tiles()) != TILES:
        raise CheckError(f"{array_def}: {len(array.tiles())} tile instances, not {TILES}")
    print(f"inputs: {tile_def}, {array_def}, {tile_netlist}, {array_netlist}")
    passed = True

    # Every cell of a kind
    for level, unknown in (("sod_tile", tile_unknown), ("sod_array", top_unknown)):
        if unknown:
            passed = False
            print(f"{level}: {len(unknown)} cells of no kind, such as {', '.join(unknown[:5])}  FAIL")

    # Table
    whole = {kind: TILES * tile_counts[kind] + top_counts[kind] for kind, _, _ in KINDS}
    print(f"{'kind':<28} {'tile':>8} {'top':>8} {f'array ({TILES} x tile + top)':>26}  in netlist")
    for kind, label, in_netlist in KINDS:
        print(f"{label:<28} {tile_counts[kind]:>8,} {top_counts[kind]:>8,} {whole[kind]:>26,}  "
              f"{'yes' if in_netlist else 'no'}")
        if kind != "logic":
            continue
        for part, text in (("flops", "flops"), ("tie cells", "tie cells"), ("remapped gates", "gates remapped by repair")):
            print(f"{'  ' + text:<28} {tile_logic[part]:>8,} {top_logic[part]:>8,} "
                  f"{TILES * tile_logic[part] + top_logic[part]:>26,}  (in logic)")
    netlist_kinds = [kind for kind, _, in_netlist in KINDS if in_netlist]
    tile_cells = sum(tile_counts[kind] for kind in netlist_kinds)
    top_cells = sum(top_counts[kind] for kind in netlist_kinds)
    array_cells = sum(whole[kind] for kind in netlist_kinds)
    print(f"{'cells in the netlists':<28} {tile_cells:>8,} {top_cells:>8,} {array_cells:>26,}")
    print(f"{'placed, all kinds':<28} {sum(tile_counts.values()):>8,} {sum(top_counts.values()):>8,} "
          f"{sum(whole.values()):>26,}")

    # Against the netlists
    tile_leaves, _ = leaf_names(tile_netlist, "sod_tile")
    top_leaves, netlist_tiles = leaf_names(array_netlist, "sod_array")
    leaves = netlist_tiles * len(tile_leaves) + len(top_leaves)
    for level, design, names in (("sod_tile", tile, tile_leaves), ("sod_array", array, top_leaves)):
        placed = {inst for inst, master in design.masters.items()
                  if master != "sod_tile" and not design_db.PHYSICAL.match(master)}
        if names - placed:
            passed = False
            print(f"{level}: {len(names - placed)} netlist cells not placed, such as "
                  f"{', '.join(sorted(names - placed)[:3])}  FAIL")
        if placed - names:
            passed = False
            print(f"{level}: {len(placed - names)} placed cells not in the netlist, such as "
                  f"{', '.join(sorted(placed - names)[:3])}  FAIL")
    verdict = "pass" if array_cells == leaves and netlist_tiles == TILES else "FAIL"
    passed &= verdict == "pass"
    print(f"netlist leaf cells {leaves:,} ({netlist_tiles} x {len(tile_leaves):,} + {len(top_leaves):,}), "
          f"census {array_cells:,}  {verdict}")
    return passed


def write_netlist(path, module, cells):
    lines = [f"module {module} ();"]
    for inst, master in cells.items():
        lines.append(f"  {master} \\{inst} ();")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        # Tile with one cell of each kind, and a clock net through a tree buffer into a gate
        tile_cells = {"_101_": "NAND2xp33_ASAP7_75t_L", "u_engine.q$_DFF_P_": "SDFHx1_ASAP7_75t_L",
                      "u_gate.u_icg": "ICGx2_ASAP7_75t_SL", "clkbuf_leaf_0_clk": "BUFx4_ASAP7_75t_L",
                      "hold1": "HB1xp67_ASAP7_75t_L", "rebuffer2": "BUFx2_ASAP7_75t_L",
                      "g_lockup[0].u_lockup.u_latch": "DLLx1_ASAP7_75t_L", "remap3": "AO21x1_ASAP7_75t_L",
                      "TAP_TAPCELL_ROW_0_1": "TAPCELL_ASAP7_75t_L", "FILLER_0_1": "FILLER_ASAP7_75t_L"}
        tile_nets = {"clk": [("PIN", "clk"), ("clkbuf_leaf_0_clk", "A")],
                     "clk_leaf": [("clkbuf_leaf_0_clk", "Y"), ("u_gate.u_icg", "CLK")],
                     "q": [("_101_", "Y"), ("rebuffer2", "A")]}
        design_db.write_def(folder / "tile.def", "sod_tile", tile_cells, tile_nets, {"clk": "INPUT"},
                            clock_nets={"clk", "clk_leaf"})
        logic = {inst: master for inst, master in tile_cells.items() if not design_db.PHYSICAL.match(master)}
        write_netlist(folder / "tile.v", "sod_tile", logic)

        top_cells = {f"u_tile[{index}]": "sod_tile" for index in range(TILES)}
        top_cells.update({"clk_trunk_r": "BUFx16f_ASAP7_75t_L", "_7_": "INVx1_ASAP7_75t_L",
                          "load_slew4": "BUFx2_ASAP7_75t_L", "u_tile[0]_5": "TIELOx1_ASAP7_75t_L"})
        top_nets = {"clk": [("PIN", "clk"), ("clk_trunk_r", "A")],
                    "clk_root": [("clk_trunk_r", "Y")] + [(f"u_tile[{index}]", "clk") for index in range(TILES)]}
        design_db.write_def(folder / "array.def", "sod_array", top_cells, top_nets, {"clk": "INPUT"},
                            clock_nets={"clk", "clk_root"})
        write_netlist(folder / "array.v", "sod_array", top_cells)
        design_db.write_tile_lef(folder / "tile.lef", {"clk": "INPUT"})

        # A buffer of no known name, in the layout and the netlist
        design_db.write_def(folder / "unknown_tile.def", "sod_tile", {**tile_cells, "split5": "BUFx2_ASAP7_75t_L"},
                            tile_nets, {"clk": "INPUT"}, clock_nets={"clk", "clk_leaf"})
        write_netlist(folder / "unknown_tile.v", "sod_tile", {**logic, "split5": "BUFx2_ASAP7_75t_L"})
        # A repair buffer on the clock net
        moved = {**tile_nets, "clk_leaf": [("clkbuf_leaf_0_clk", "Y"), ("rebuffer6", "A")],
                 "clk_gate": [("rebuffer6", "Y"), ("u_gate.u_icg", "CLK")]}
        design_db.write_def(folder / "clock_tile.def", "sod_tile", {**tile_cells, "rebuffer6": "BUFx2_ASAP7_75t_L"},
                            moved, {"clk": "INPUT"}, clock_nets={"clk", "clk_leaf", "clk_gate"})
        # A latch that is no lock-up latch
        design_db.write_def(folder / "latch_tile.def", "sod_tile", {**tile_cells, "u_hold.u_latch": "DLLx1_ASAP7_75t_L"},
                            tile_nets, {"clk": "INPUT"}, clock_nets={"clk", "clk_leaf"})
        # A netlist with one cell less than the layout
        write_netlist(folder / "short_tile.v", "sod_tile",
                      {inst: master for inst, master in logic.items() if inst != "hold1"})

        script = Path(__file__)
        common = ["--array-def", folder / "array.def", "--array-netlist", folder / "array.v",
                  "--tile-lef", folder / "tile.lef"]
        good_tile = ["--tile-def", folder / "tile.def", "--tile-netlist", folder / "tile.v"]
        return design_db.run_cases(script, [
            ("one cell of each kind", [*good_tile, *common], 0, "cell_census: PASS"),
            ("buffer of no known name", ["--tile-def", folder / "unknown_tile.def", "--tile-netlist",
                                         folder / "unknown_tile.v", *common], 1, "cells of no kind, such as split5"),
            ("repair buffer on a clock net", ["--tile-def", folder / "clock_tile.def", "--tile-netlist",
                                              folder / "tile.v", *common], 1, "rebuffer6 (BUFx2_ASAP7_75t_L, on a clock net)"),
            ("latch not named lockup", ["--tile-def", folder / "latch_tile.def", "--tile-netlist", folder / "tile.v",
                                        *common], 1, "u_hold.u_latch"),
            ("netlist one cell short", ["--tile-def", folder / "tile.def", "--tile-netlist", folder / "short_tile.v",
                                        *common], 1, "census 132  FAIL"),
            ("netlist read as the layout", ["--tile-def", folder / "tile.v", "--tile-netlist", folder / "tile.v",
                                            *common], 1, "cannot run"),
            ("missing DEF", ["--tile-def", folder / "none.def", "--tile-netlist", folder / "tile.v", *common], 1,
             "cannot run: missing input"),
        ])


def main():
    build = design_db.ROOT / "build"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", default=build / "sod_tile" / "pnr" / "final.def")
    parser.add_argument("--array-def", default=build / "sod_array" / "pnr" / "final.def")
    parser.add_argument("--tile-netlist", default=build / "sod_tile" / "pnr" / "final.v")
    parser.add_argument("--array-netlist", default=build / "sod_array" / "pnr" / "final.v")
    parser.add_argument("--tile-lef", default=build / "sod_tile" / "pnr" / "views" / "sod_tile.lef",
                        help="tile abstract, for the tile instances of the top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(*(Path(path) for path in (args.tile_def, args.array_def, args.tile_netlist,
                                                 args.array_netlist, args.tile_lef)))
    except (CheckError, OSError, ValueError) as error:
        print(f"cell_census: FAIL, cannot run: {error}")
        return 1
    print("cell_census: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
