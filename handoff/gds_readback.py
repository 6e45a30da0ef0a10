#!/usr/bin/env python3
"""Read-back of the array GDS against the array and tile DEFs."""

import argparse
import os
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import handoff_db
from handoff_db import CheckError, ROOT, TILES

NAME = "gds_readback"
TOP = "sod_array"
TILE = "sod_tile"
# GDS property that carries the DEF instance name
INSTANCE_NAME_PROPERTY = 1


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    try:
        tree = ElementTree.parse(handoff_db.need_file(path))
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}") from None
    names = {}
    for properties in tree.iter("properties"):
        source = properties.findtext("source", "")
        name = properties.findtext("name", "")
        layer_datatype = source.split("@")[0]
        if "/" not in layer_datatype:
            continue
        layer, datatype = layer_datatype.split("/")
        try:
            key = (int(layer), int(datatype))
        except ValueError:
            continue
        # The kit writes "19   / 0     M1 drawing"
        words = name.replace("/", " ").split()
        if len(words) > 2 and words[:2] == [layer, datatype]:
            names[key] = " ".join(words[2:])
    if not names:
        raise CheckError(f"{path}: no named layers")
    return names


def turn(transform):
    if transform.angle == 0 and not transform.is_mirror() and transform.mag == 1:
        return "R0"
    return f"{'M' if transform.is_mirror() else 'R'}{transform.angle:g} x{transform.mag:g}"


def within(box, die):
    return box.left >= die[0] and box.bottom >= die[1] and box.right <= die[2] and box.top <= die[3]


def overhang(box, die):
    sides = {"west": die[0] - box.left, "south": die[1] - box.bottom, "east": box.right - die[2],
             "north": box.top - die[3]}
    return ", ".join(f"{side} {value:.3f}" for side, value in sides.items() if value > 1e-9) or "none"


def check(gds_path, array_def_path, tile_def_path, properties_path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError(f"no klayout module in {sys.executable}") from None

    names = layer_names(properties_path)
    array_def = handoff_db.Def(array_def_path)
    tile_def = handoff_db.Def(tile_def_path)
    layout = kdb.Layout()
    try:
        layout.read(str(handoff_db.need_file(gds_path)))
    except RuntimeError as error:
        raise CheckError(f"{gds_path}: {error}") from None
    print(f"inputs: {gds_path} ({layout.cells()} cells, database unit {layout.dbu} um), "
          f"{array_def_path}, {tile_def_path}")
    passed = True

    def item(text, ok):
        nonlocal passed
        passed &= ok
        print(f"{text}  {'pass' if ok else 'FAIL'}")

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    item(f"top cells: {len(tops)} ({', '.join(tops[:5])})  expected 1 ({TOP})", tops == [TOP])
    top = layout.cell(TOP)
    tile = layout.cell(TILE)
    if top is None or tile is None:
        raise CheckError(f"no cell {TOP if top is None else TILE} in {gds_path}")

    # Tile placements
    # Instances are matched to the DEF by the name that stream-out keeps as a property, and by
    # their place where a GDS has no names.
    expected = {name: entry for name, entry in array_def.components().items() if entry[0] == TILE}
    by_place = {(entry[1], entry[2]): name for name, entry in expected.items()}
    placed = {}
    wrong = []
    for instance in top.each_inst():
        if instance.cell_index != tile.cell_index():
            continue
        transform = instance.dcplx_trans
        if instance.is_regular_array() or turn(transform) != "R0":
            wrong.append(f"{transform}{' array' if instance.is_regular_array() else ''}")
        name = instance.property(INSTANCE_NAME_PROPERTY)
        if name is None:
            place = (round(transform.disp.x * array_def.units), round(transform.disp.y * array_def.units))
            name = by_place.get(place, f"unnamed at {place}")
        placed.setdefault(str(name), []).append(transform)
    elsewhere = sum(1 for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                    for instance in cell.each_inst() if instance.cell_index == tile.cell_index())
    count = sum(len(transforms) for transforms in placed.values())
    item(f"{TILE} instances in {TOP}: {count}, in other cells: {elsewhere}, in the array DEF: {len(expected)}  "
         f"expected {TILES}", count == TILES and len(expected) == TILES and not elsewhere)
    item(f"{TILE} instances rotated, mirrored, scaled or arrayed: {len(wrong)}"
         f"{' (' + ', '.join(wrong[:3]) + ')' if wrong else ''}  expected 0", not wrong)
    for name in sorted(set(expected) | set(placed), key=lambda text: (len(text), text)):
        transforms = placed.get(name, [])
        found = ", ".join(f"({t.disp.x:.3f}, {t.disp.y:.3f}) {turn(t)}" for t in transforms) or "not in the GDS"
        if name not in expected:
            item(f"{name:<12} GDS {found:<26} DEF not in the DEF", False)
            continue
        _, x, y, orientation = expected[name]
        x, y = array_def.microns(x), array_def.microns(y)
        item(f"{name:<12} GDS {found:<26} DEF ({x:.3f}, {y:.3f}) {orientation:<3}",
             len(transforms) == 1 and orientation == "N" and turn(transforms[0]) == "R0"
             and abs(transforms[0].disp.x - x) < 1e-6 and abs(transforms[0].disp.y - y) < 1e-6)

    # Layers
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        counts[(info.layer, info.datatype)] = shapes
    named = sum(1 for key in counts if key in names)
    print(f"layers: {len(counts)}, {named} named by {properties_path.name} (shapes counted once a cell, not flattened)")
    for key in sorted(counts):
        print(f"layer {f'{key[0]}/{key[1]}':<8} {names.get(key, 'no name'):<16} {counts[key]:>8} shapes")

    # Cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    item(f"empty cells: {len(empty)} of {layout.cells()}{' (' + ', '.join(empty[:5]) + ')' if empty else ''}  "
         f"expected 0", not empty)

    # Outlines
    for label, cell, die_def in ((TILE, tile, tile_def), (TOP, top, array_def)):
        die = tuple(die_def.microns(value) for value in die_def.die)
        box = cell.dbbox()
        item(f"{label} bounding box ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}), "
             f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}, outside by {overhang(box, die)}", within(box, die))
    return passed


def write_case(folder, label, tiles=TILES, empty_cell=False, rotate=None, overhang_um=0.0, top_cells=1):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.00025
    metal = layout.layer(19, 0)
    tile = layout.create_cell(TILE)
    tile.shapes(metal).insert(kdb.DBox(-overhang_um, 0, 10, 20))
    top = layout.create_cell(TOP)
    top.shapes(metal).insert(kdb.DBox(0, 0, 1, 1))
    for index in range(tiles):
        angle = 90 if rotate == index else 0
        instance = top.insert(kdb.DCellInstArray(tile.cell_index(), kdb.DCplxTrans(1, angle, False, 12 * index + 2, 2)))
        instance.set_property(INSTANCE_NAME_PROPERTY, f"u_tile[{index}]")
    if empty_cell:
        spare = layout.create_cell("spare")
        top.insert(kdb.DCellInstArray(spare.cell_index(), kdb.DTrans(0, 0)))
    for index in range(1, top_cells):
        layout.create_cell(f"stray_{index}").shapes(metal).insert(kdb.DBox(0, 0, 1, 1))
    path = folder / f"{label}.gds"
    layout.write(str(path))
    return path


def self_test():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        components = [(f"u_tile[{index}]", TILE, 12000 * index + 2000, 2000, "N") for index in range(TILES)]
        handoff_db.write_def(folder / "array.def", TOP, (0, 0, 200000, 30000), components)
        handoff_db.write_def(folder / "tile.def", TILE, (0, 0, 10000, 20000))
        properties = folder / "layers.lyp"
        properties.write_text("<layer-properties><properties><name>19 / 0 M1 drawing</name>"
                              "<source>19/0@1</source></properties></layer-properties>\n")
        common = ["--array-def", folder / "array.def", "--tile-def", folder / "tile.def", "--layer-properties", properties]
        cases = [
            ("16 tiles at their DEF places", [write_case(folder, "good")], 0),
            ("15 tile instances", [write_case(folder, "fifteen", tiles=15)], 1),
            ("an empty cell", [write_case(folder, "empty", empty_cell=True)], 1),
            ("tile 3 rotated", [write_case(folder, "rotated", rotate=3)], 1),
            ("tile shapes 0.042 um past the west edge", [write_case(folder, "overhang", overhang_um=0.042)], 1),
            ("a second top cell", [write_case(folder, "two_tops", top_cells=2)], 1),
            ("missing GDS", [folder / "none.gds"], 1),
        ]
        cases = [(label, ["--gds", *arguments, *common], expected) for label, arguments, expected in cases]
        return handoff_db.run_cases(Path(__file__), cases)


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=ROOT / "build/sod_array/pnr/final.gds", type=Path)
    parser.add_argument("--array-def", default=ROOT / "build/sod_array/pnr/final.def", type=Path)
    parser.add_argument("--tile-def", default=ROOT / "build/sod_tile/pnr/final.def", type=Path)
    parser.add_argument("--layer-properties", default=flow_home / "platforms/asap7/KLayout/asap7.lyp", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(args.gds, args.array_def, args.tile_def, args.layer_properties)
    except (CheckError, OSError, ValueError) as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        return 1
    return handoff_db.finish(NAME, passed)


if __name__ == "__main__":
    sys.exit(main())
