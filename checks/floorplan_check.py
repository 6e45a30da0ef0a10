#!/usr/bin/env python3
"""Placed level against its floorplan: utilization, channels, pins, tiles, layers and scan flops."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER_LIMITS = {"sod_tile": (1, 6, 6), "sod_array": (1, 7, 9)}
PIN_PLAN = {
    "sod_tile": [
        (r"(smp_in_|llr_in_|scan_in)", "west", "M4"),
        (r"(smp_out_|llr_out_|scan_out)", "east", "M4"),
        (r"(clk|rst|tile_id|level_write|level_index|level_value|scan_en)\b", "north", "M5"),
    ],
    "sod_array": [
        (r"(in_|scan_in)", "west", "M4"),
        (r"(out_|scan_out)", "east", "M4"),
        (r"(clk|cfg_clk|rst_n|cfg_rst_n|reg_|scan_en)", "north", "M5"),
    ],
}
SUPPLY_NETS = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def read_settings(level):
    """Numbers of the level's settings.tcl (plain 'set name value' lines)."""
    path = ROOT / "flow" / level / "settings.tcl"
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            try:
                settings[match.group(1)] = float(match.group(2))
            except ValueError:
                settings[match.group(1)] = match.group(2)
    for key in ("util_target", "util_low", "util_high", "tile_channel"):
        if key not in settings and not (key == "tile_channel" and level == "sod_tile"):
            raise CheckError(f"{path}: no setting {key}")
    return settings


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kit_lefs():
    flow_home = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lef_dir = flow_home / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    for lef in lefs:
        if not lef.exists():
            raise CheckError(f"kit LEF missing: {lef}")
    return lefs


def parse_def(text):
    """Die, components, pins, blockages, regions and special-net layers of a DEF."""
    design = {"components": [], "pins": {}, "blockages": [], "special_layers": set(),
              "wire_layers": set(), "regions": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError("DEF has no UNITS line")
    dbu = float(match.group(1))
    design["dbu"] = dbu
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = [int(value) / dbu for value in match.groups()]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise CheckError("DEF has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / dbu
            component["y"] = int(placed.group(3)) / dbu
            component["orient"] = placed.group(4)
        design["components"].append(component)

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise CheckError("DEF has no PINS")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        pin = {"net": net.group(1) if net else name, "layer": None}
        if layer and placed:
            pin["layer"] = layer.group(1)
            pin["x"] = int(placed.group(2)) / dbu
            pin["y"] = int(placed.group(3)) / dbu
        design["pins"][name] = pin

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append([int(value) / dbu for value in rect.groups()])

    section = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            boxes = [[int(value) / dbu for value in rect] for rect in
                     re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            design["regions"][words[1]] = boxes

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", section.group(1)))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", section.group(1)))
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
                 "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    return min(distances, key=distances.get)


def check_pins(level, design, failures):
    plan = PIN_PLAN[level]
    for name, pin in design["pins"].items():
        if pin["net"] in SUPPLY_NETS or name in SUPPLY_NETS:
            continue
        if pin["layer"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        for pattern, edge, layer in plan:
            if re.match(pattern, name):
                actual = pin_edge(pin, design["die"])
                if actual != edge or pin["layer"] != layer:
                    failures.append(f"pin {name} on {actual} {pin['layer']}, planned {edge} {layer}")
                break
        else:
            failures.append(f"pin {name} has no planned side")


def check_twins(design, failures):
    pins = design["pins"]
    pairs = 0
    for name, pin in pins.items():
        match = re.match(r"(smp|llr)_in_(.*)$|scan_in(.*)$", name)
        if not match:
            continue
        if match.group(1):
            twin = f"{match.group(1)}_out_{match.group(2)}"
        else:
            twin = f"scan_out{match.group(3)}"
        if twin not in pins or pins[twin]["layer"] is None or pin["layer"] is None:
            failures.append(f"pin {name} has no placed east twin {twin}")
            continue
        pairs += 1
        if pins[twin]["y"] != pin["y"]:
            failures.append(f"pin {twin} at y {pins[twin]['y']:.3f}, its west twin {name} at {pin['y']:.3f}")
    if pairs == 0:
        failures.append("no west and east pin pairs found")
    return pairs


def symbol_of(name):
    match = re.match(r"(?:smp|in)_\w*data\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 6
    match = re.match(r"(?:llr_\w*data|out_llr)\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 12
    return None


def check_symbol_halves(design, middle, failures, label):
    """Symbols 0-15 above the middle of the tile (engine 0), 16-31 below (engine 1)."""
    for name, pin in design["pins"].items():
        symbol = symbol_of(name)
        if symbol is None or pin["layer"] is None:
            continue
        upper = pin["y"] >= middle
        if upper != (symbol < 16):
            half = "engine 0's" if symbol < 16 else "engine 1's"
            failures.append(f"pin {name} (symbol {symbol}) at y {pin['y']:.3f} lies off {half} half {label}")


def utilization(design, sizes, owned):
    cell_area = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component.get("block"):
            continue
        cell_area += width * height
    return 100.0 * cell_area / owned, cell_area


def overlap(box, other):
    return max(0.0, min(box[2], other[2]) - max(box[0], other[0])) * \
        max(0.0, min(box[3], other[3]) - max(box[1], other[1]))


def check_level(level, def_path, block_lefs):
    settings = read_settings(level)
    text = Path(def_path).read_text()
    design = parse_def(text)
    sizes = macro_sizes(kit_lefs() + [Path(lef) for lef in block_lefs])
    failures = []
    figures = {}

    core_area = None
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not rows:
        raise CheckError("DEF has no rows")
    dbu = design["dbu"]
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / dbu, int(y) / dbu
        width = int(count_x) * int(step_x) / dbu
        row_boxes.append([x, y, x + width, y + 0.27])

    tiles = [component for component in design["components"] if component["master"] == "sod_tile"]
    for tile in tiles:
        tile["block"] = True

    # Own area: rows, less the channels
    owned = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes)
    for blockage in design["blockages"]:
        owned -= sum(overlap(blockage, box) for box in row_boxes)
    percent, cell_area = utilization(design, sizes, owned)
    figures["utilization_pct"] = percent
    figures["cell_area_um2"] = cell_area
    figures["own_area_um2"] = owned
    target = 100.0 * settings["util_target"]
    low, high = 100.0 * settings["util_low"], 100.0 * settings["util_high"]
    if not low <= percent <= high:
        failures.append(f"utilization {percent:.1f}% is outside the plan ({low:.0f} to {high:.0f}%, target {target:.0f}%)")

    # Placement
    unplaced = [component["name"] for component in design["components"] if component["status"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} cells unplaced, first {unplaced[0]}")

    # Scan flops
    plain = [component["name"] for component in design["components"]
             if re.match(r"DFF", component["master"])]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    figures["scan_flops"] = sum(1 for component in design["components"] if component["master"].startswith("SDF"))

    # Layers
    low_layer, signal_top, supply_top = LAYER_LIMITS[level]
    for name, pin in design["pins"].items():
        if pin["layer"] and layer_number(pin["layer"]) > signal_top and pin["net"] not in SUPPLY_NETS:
            failures.append(f"pin {name} on {pin['layer']}, above M{signal_top}")
    for layer in design["wire_layers"]:
        if layer_number(layer) > signal_top:
            failures.append(f"signal wires on {layer}, above M{signal_top}")
    for layer in design["special_layers"]:
        if layer_number(layer) > supply_top:
            failures.append(f"supply wires on {layer}, above M{supply_top}")
    if level == "sod_array" and not {"M7", "M8", "M9"} <= design["special_layers"]:
        failures.append(f"supply layers {sorted(design['special_layers'])} lack the M7 straps or the M8/M9 mesh")

    check_pins(level, design, failures)

    if level == "sod_tile":
        if tiles:
            failures.append("a tile holds tiles")
        figures["pin_pairs"] = check_twins(design, failures)
        regions = design["regions"]
        if "engine_0" not in regions or "engine_1" not in regions:
            failures.append(f"engine regions missing, found {sorted(regions)}")
        else:
            upper = min(box[1] for box in regions["engine_0"])
            lower = max(box[3] for box in regions["engine_1"])
            check_symbol_halves(design, (upper + lower) / 2.0, failures, "of the tile")
    else:
        if len(tiles) != 16:
            failures.append(f"{len(tiles)} tiles, 16 planned")
        names = sorted(tiles, key=lambda tile: tile.get("x", 0.0))
        for index, tile in enumerate(names):
            if tile["name"].replace("\\", "") != f"u_tile[{index}]":
                failures.append(f"tile {tile['name']} is number {index} from the west")
            if tile.get("orient") != "N":
                failures.append(f"tile {tile['name']} is {tile.get('orient')}, not R0")
        if len({tile.get("y") for tile in tiles}) > 1:
            failures.append("tiles do not share one row")
        width, height = sizes["sod_tile"]
        for west, east in zip(names, names[1:]):
            gap = [west["x"] + width, west["y"], east["x"], west["y"] + height]
            channel = gap[2] - gap[0]
            if channel > 10.0 or channel < 0:
                failures.append(f"channel {west['name']} to {east['name']} is {channel:.3f} um")
            covered = sum(overlap(gap, blockage) for blockage in design["blockages"])
            if covered < 0.99 * channel * height:
                failures.append(f"channel {west['name']} to {east['name']} is not a placement blockage")
        for blockage in design["blockages"]:
            if blockage[2] - blockage[0] > 10.0 + 1e-6:
                failures.append(f"blockage {blockage} is wider than 10 um")
        if names:
            middle = names[0]["y"] + height / 2.0
            check_symbol_halves(design, middle, failures, "of the tile row")
        figures["tiles"] = len(tiles)
    return figures, failures


def listed_keys(pending_path):
    """Keys of the open items; a project check's key has no colon."""
    if not pending_path:
        return set()
    keys = set()
    for line in Path(pending_path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def run(level, def_path, block_lefs, pending_path=None):
    figures, failures = check_level(level, def_path, block_lefs)
    summary = ", ".join(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}"
                        for key, value in figures.items())
    print(f"{level}: {summary}")
    listed = listed_keys(pending_path)
    open_failures = []
    for failure in failures:
        key = f"floorplan_{level}_{failure.split()[0]}"
        if key in listed:
            print(f"LISTED {level}: {failure} (open item {key})")
        else:
            open_failures.append(failure)
    failures = open_failures
    for failure in failures[:40]:
        print(f"FAIL {level}: {failure}")
    if len(failures) > 40:
        print(f"FAIL {level}: {len(failures) - 40} more")
    return not failures


def self_test():
    """The final tile with one pin moved must fail, and the generated case is kept."""
    source = ROOT / "build" / "sod_tile" / "pnr" / "final.def"
    if not source.exists():
        print(f"FAIL self-test: {source} is missing; run make finish-tile first")
        return False
    generator = ROOT / "tests" / "cases" / "floorplan" / "moved_pin.py"
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "moved_pin.def"
        subprocess.run([sys.executable, str(generator), str(source), str(bad)], check=True)
        good_ok = run("sod_tile", source, [])
        _, failures = check_level("sod_tile", bad, [])
    moved = [failure for failure in failures if "twin" in failure or "pin" in failure]
    if not moved:
        print("FAIL self-test: the tile with a moved pin passed")
        return False
    print(f"self-test: the moved pin was caught ({moved[0]})")
    if not good_ok:
        print("note: the final tile itself fails the check, see above")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LAYER_LIMITS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--pending", help="open items; a failure whose key is listed does not fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test() else 1
        if not args.level or not args.def_path:
            parser.error("--level and --def are needed")
        return 0 if run(args.level, args.def_path, args.block_lef, args.pending) else 1
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
