#!/usr/bin/env python3
"""Wires between neighbouring tiles of the top: twin pins at one height, joined by one straight M4 segment."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import design_db
from design_db import CheckError, ROOT, TILES

PIN_LAYER = "M4"
KINDS = {"smp": "sample", "llr": "LLR", "scan": "scan"}
SHOWN_FAULTS = 40
TILE_INSTANCE = re.compile(r"^u_tile\[(\d+)\]$")


def default_inputs():
    return (ROOT / "build" / "sod_array" / "pnr" / "final.def",
            ROOT / "build" / "sod_tile" / "pnr" / "views" / "sod_tile.lef",
            ROOT / "build" / "sod_tile" / "pnr" / "final.def")


def twin(name):
    """West input that an east output feeds: smp_out_data[5] -> smp_in_data[5]."""
    return re.sub(r"_out(?=_|\[|$)", "_in", name, count=1)


def kind(name):
    return KINDS.get(name.split("_")[0], "other")


def read_text(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing input: {path}")
    return path.read_text()


# Tile pins

class TilePins:
    """Signal pins on the west and east edges of the tile, as rectangles in DEF units."""

    def __init__(self, width, height, west, east):
        self.width = width
        self.height = height
        self.west = west
        self.east = east


def edge_pins(pins, width, source):
    """Splits {pin: [(layer, x0, y0, x1, y1)]} into the west and east edges."""
    west = {}
    east = {}
    for pin, shapes in pins.items():
        on_west = [s for s in shapes if s[1] <= 0 <= s[3]]
        on_east = [s for s in shapes if s[1] <= width <= s[3]]
        if not on_west and not on_east:
            continue
        if len(shapes) != 1:
            raise CheckError(f"{source}: edge pin {pin} has {len(shapes)} shapes, and one is expected")
        if on_west:
            west[pin] = shapes[0]
        else:
            east[pin] = shapes[0]
    return west, east


def read_tile_lef(path, dbu):
    text = read_text(path)
    macro = None
    size = None
    pins = {}
    pin = None
    use = "SIGNAL"
    layer = None
    shapes = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != "sod_tile":
            continue
        elif words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise CheckError(f"{path}:{number}: unparsed SIZE")
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1].replace("\\", ""), "SIGNAL", None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed RECT") from None
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif pin and words[0] == "POLYGON":
            shapes.append((layer, None, None, None, None))
        elif pin and words[:2] == ["END", pin]:
            if use == "SIGNAL":
                pins[pin] = shapes
            pin = None
        elif words[:2] == ["END", "sod_tile"]:
            macro = None
    if size is None:
        raise CheckError(f"{path}: no MACRO sod_tile with a SIZE")
    if not pins:
        raise CheckError(f"{path}: sod_tile has no signal pins")
    polygons = [p for p, shapes in pins.items() if any(s[1] is None for s in shapes)]
    pins = {p: shapes for p, shapes in pins.items() if p not in polygons}
    west, east = edge_pins(pins, size[0], path)
    for pin in polygons:
        if re.match(r"(smp|llr|scan)_(in|out)", pin):
            raise CheckError(f"{path}: chain pin {pin} is a polygon")
    return TilePins(size[0], size[1], west, east)


def read_tile_def(path):
    text = read_text(path)
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no DIEAREA of two points")
    x0, y0, x1, y1 = map(int, match.groups())
    pins = {}
    for statement in design_db.def_section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        name = design_db.unescape_def(match.group(1))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers or not place:
                raise CheckError(f"{path}: pin {name} has no placed shape")
            if place.group(3) != "N":
                raise CheckError(f"{path}: pin {name} is placed {place.group(3)}, and only N is handled")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in layers:
                a, b, c, d = int(a), int(b), int(c), int(d)
                shapes.append((layer, x + min(a, c) - x0, y + min(b, d) - y0, x + max(a, c) - x0, y + max(b, d) - y0))
        pins[name] = shapes
    west, east = edge_pins(pins, x1 - x0, path)
    return TilePins(x1 - x0, y1 - y0, west, east)


def compare_views(abstract, layout):
    """Faults where the abstract's edge pins differ from the routed tile's."""
    faults = []
    if (abstract.width, abstract.height) != (layout.width, layout.height):
        faults.append(f"abstract {abstract.width} x {abstract.height}, tile DEF {layout.width} x {layout.height}")
    for side in ("west", "east"):
        ours = getattr(abstract, side)
        theirs = getattr(layout, side)
        for pin in sorted(set(ours) | set(theirs)):
            if ours.get(pin) != theirs.get(pin):
                faults.append(f"{side} pin {pin}: abstract {ours.get(pin)}, tile DEF {theirs.get(pin)}")
    return faults


def pair_pins(tile):
    """Twin pairs {east pin: west pin} and the faults of the pin plan."""
    pairs = {}
    faults = []
    for pin, shape in sorted(tile.east.items()):
        partner = twin(pin)
        if partner == pin or partner not in tile.west:
            faults.append(f"east pin {pin} has no twin on the west edge")
            continue
        other = tile.west[partner]
        if shape[0] != PIN_LAYER or other[0] != PIN_LAYER:
            faults.append(f"{pin} on {shape[0]} and {partner} on {other[0]}, not both on {PIN_LAYER}")
        elif (shape[2], shape[4]) != (other[2], other[4]):
            faults.append(f"{pin} at y {shape[2]} to {shape[4]} and {partner} at y {other[2]} to {other[4]}")
        pairs[pin] = partner
    for pin in sorted(set(tile.west) - set(pairs.values())):
        faults.append(f"west pin {pin} has no twin on the east edge")
    return pairs, faults


# Top DEF

def def_units(text, path):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def read_tiles(text, path):
    tiles = {}
    for statement in design_db.def_section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        if words[2] != "sod_tile":
            continue
        name = design_db.unescape_def(words[1])
        match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match or not TILE_INSTANCE.match(name):
            raise CheckError(f"{path}: unparsed tile component: {statement[:80]}")
        tiles[int(TILE_INSTANCE.match(name).group(1))] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if sorted(tiles) != list(range(TILES)):
        raise CheckError(f"{path}: tile instances {sorted(tiles)}, not u_tile[0] to u_tile[{TILES - 1}]")
    return tiles


def parse_wiring(text, net):
    """Wires of a net's routing, each {layer, points, vias, rects}; raises on what it cannot read."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    wires = []
    status = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("USE", "SOURCE", "WEIGHT"):
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER"):
                status = keyword
                wires.append({"layer": tokens[index + 2], "points": [], "vias": [], "rects": []})
                index += 3
                continue
            raise CheckError(f"net {net}: unparsed property + {keyword}")
        if status is None:
            raise CheckError(f"net {net}: unparsed routing at {token}")
        wire = wires[-1]
        if token == "NEW":
            wires.append({"layer": tokens[index + 1], "points": [], "vias": [], "rects": []})
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", v) for v in values):
                raise CheckError(f"net {net}: unparsed point ( {' '.join(values)} )")
            wire["points"].append(values[:2])
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index + 1)
            wire["rects"].append(" ".join(tokens[index + 2:end]))
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            wire["rects"].append("VIRTUAL")
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\-.\[\]]*", token) and wire["points"]:
            wire["vias"].append(token)
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise CheckError(f"net {net}: unparsed routing at {token}")
    return wires


def absolute_points(points):
    """DEF points with '*' taken from the point before."""
    result = []
    for x, y in points:
        if not result and "*" in (x, y):
            raise CheckError("a wire starts with '*'")
        px, py = result[-1] if result else (None, None)
        result.append((px if x == "*" else int(x), py if y == "*" else int(y)))
    return result


def wire_faults(wires, east_shape, west_shape):
    """Faults of a hop's routing against one M4 segment from the east pin to the west pin."""
    faults = []
    if not wires:
        return ["not routed"]
    if len(wires) > 1:
        faults.append(f"{len(wires)} wires ({', '.join(w['layer'] for w in wires)})")
    vias = [via for wire in wires for via in wire["vias"]]
    if vias:
        faults.append(f"via {vias[0]}")
    rects = [rect for wire in wires for rect in wire["rects"]]
    if rects:
        faults.append(f"patch {rects[0]}")
    wire = wires[0]
    if wire["layer"] != PIN_LAYER:
        faults.append(f"on {wire['layer']}")
    points = absolute_points(wire["points"])
    if len(points) != 2:
        faults.append(f"{len(points)} points, a jog" if len(points) > 2 else "no segment")
        return faults
    (x0, y0), (x1, y1) = points
    if y0 != y1:
        faults.append(f"not horizontal ({x0} {y0}) ({x1} {y1})")
        return faults
    for side, shape in (("east", east_shape), ("west", west_shape)):
        if 2 * y0 != shape[2] + shape[4]:
            faults.append(f"at y {y0}, {side} pin at {(shape[2] + shape[4]) / 2:g}")
    low, high = sorted((x0, x1))
    if not east_shape[1] <= low <= east_shape[3]:
        faults.append(f"starts at x {low}, off the east pin ({east_shape[1]} to {east_shape[3]})")
    if not west_shape[1] <= high <= west_shape[3]:
        faults.append(f"ends at x {high}, off the west pin ({west_shape[1]} to {west_shape[3]})")
    return faults


def shifted(shape, origin):
    layer, x0, y0, x1, y1 = shape
    return (layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


# Check

def check(array_path, lef_path, tile_def_path):
    array_text = read_text(array_path)
    dbu = def_units(array_text, array_path)
    abstract = read_tile_lef(lef_path, dbu)
    layout = read_tile_def(tile_def_path)
    faults = []

    view_faults = compare_views(abstract, layout)
    pairs, pin_faults = pair_pins(abstract)
    if not pairs:
        raise CheckError(f"{lef_path}: no twin pins on the east and west edges")
    expected = {name: sum(1 for pin in pairs if kind(pin) == name) for name in KINDS.values()}
    print(f"inputs: {array_path}, {lef_path}, {tile_def_path}")
    print(f"tile {abstract.width / dbu:.3f} x {abstract.height / dbu:.3f} um, {len(abstract.east)} east and "
          f"{len(abstract.west)} west pins, {len(pairs)} twin pairs a hop: "
          + ", ".join(f"{count} {name}" for name, count in expected.items()))
    for fault in view_faults[:SHOWN_FAULTS]:
        print(f"  abstract and tile DEF differ: {fault}  FAIL")
    for fault in pin_faults[:SHOWN_FAULTS]:
        print(f"  pin plan: {fault}  FAIL")
    faults += view_faults + pin_faults

    tiles = read_tiles(array_text, array_path)
    row_faults = []
    for index, (x, y, orient) in sorted(tiles.items()):
        if orient != "N":
            row_faults.append(f"u_tile[{index}] placed {orient}, and only N (R0) is handled")
        if y != tiles[0][1]:
            row_faults.append(f"u_tile[{index}] at y {y}, u_tile[0] at y {tiles[0][1]}")
    channels = [tiles[k + 1][0] - tiles[k][0] - abstract.width for k in range(TILES - 1)]
    for k, channel in enumerate(channels):
        if channel <= 0:
            row_faults.append(f"u_tile[{k + 1}] is not east of u_tile[{k}] (channel {channel})")
    for fault in row_faults:
        print(f"  row: {fault}  FAIL")
    if row_faults:
        return False
    print(f"row: {TILES} tiles at y {tiles[0][1] / dbu:.3f} um, channels {min(channels) / dbu:.3f} to "
          f"{max(channels) / dbu:.3f} um")

    # Nets that touch an edge pin of a tile
    edge = {pin: "east" for pin in abstract.east}
    edge.update({pin: "west" for pin in abstract.west})
    joined = {k: {} for k in range(TILES - 1)}
    net_faults = []
    to_top = 0
    broadcast = 0
    for statement in design_db.def_section(array_text, "NETS", array_path):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(\+.*)?$", statement, re.S)
        if not match:
            raise CheckError(f"{array_path}: unparsed net: {statement[:80]}")
        net = design_db.unescape_def(match.group(1))
        terms = [(design_db.unescape_def(inst), design_db.unescape_def(pin))
                 for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s+SYNTHESIZED)?\s*\)", match.group(2))]
        tile_terms = [(int(TILE_INSTANCE.match(inst).group(1)), pin) for inst, pin in terms
                      if TILE_INSTANCE.match(inst)]
        on_edge = [(index, pin) for index, pin in tile_terms if pin in edge]
        if not on_edge:
            if len({index for index, _ in tile_terms}) > 1:
                broadcast += 1
            continue
        if len(tile_terms) == 1:
            index, pin = tile_terms[0]
            if (index, edge[pin]) in ((0, "west"), (TILES - 1, "east")):
                to_top += 1
                continue

        names = " ".join(f"u_tile[{index}] {pin}" for index, pin in tile_terms)
        problems = []
        if len(terms) != 2 or len(tile_terms) != 2:
            problems.append(f"{len(terms)} pins ({', '.join(f'{i} {p}' for i, p in terms)})")
        east = [(index, pin) for index, pin in tile_terms if edge.get(pin) == "east"]
        west = [(index, pin) for index, pin in tile_terms if edge.get(pin) == "west"]
        if len(east) == 1 and len(west) == 1:
            (left, out_pin), (right, in_pin) = east[0], west[0]
            if right != left + 1:
                problems.append(f"u_tile[{left}] to u_tile[{right}] are not neighbours")
            if pairs.get(out_pin) != in_pin:
                problems.append(f"{out_pin} is not the twin of {in_pin}")
            if not problems:
                east_shape = shifted(abstract.east[out_pin], tiles[left])
                west_shape = shifted(abstract.west[in_pin], tiles[right])
                wires = parse_wiring(match.group(3) or "", net)
                problems += wire_faults(wires, east_shape, west_shape)
            if right == left + 1 and pairs.get(out_pin) == in_pin:
                joined[left][out_pin] = not problems
        elif not problems:
            problems.append("not one east pin and one west pin")
        if problems:
            net_faults.append(f"net {net} ({names}): {'; '.join(problems)}")

    print(f"{'hop':<24} {'sample':>7} {'LLR':>6} {'scan':>5} {'total':>6} {'straight':>9} {'expected':>9}  verdict")
    hop_faults = []
    totals = {name: 0 for name in KINDS.values()}
    straight_total = 0
    for k in range(TILES - 1):
        counts = {name: sum(1 for pin in joined[k] if kind(pin) == name) for name in KINDS.values()}
        straight = sum(joined[k].values())
        missing = sorted(set(pairs) - set(joined[k]))
        for name in totals:
            totals[name] += counts[name]
        straight_total += straight
        verdict = "pass" if not missing and straight == len(pairs) else "FAIL"
        label = f"u_tile[{k}] -> u_tile[{k + 1}]"
        print(f"{label:<24} {counts['sample']:>7} {counts['LLR']:>6} {counts['scan']:>5} "
              f"{sum(counts.values()):>6} {straight:>9} {len(pairs):>9}  {verdict}")
        if missing:
            hop_faults.append(f"{label} misses {len(missing)} of {len(pairs)} connections, such as {missing[0]} -> {pairs[missing[0]]}")
    hops = TILES - 1
    print(f"{'all hops':<24} {totals['sample']:>7} {totals['LLR']:>6} {totals['scan']:>5} "
          f"{sum(totals.values()):>6} {straight_total:>9} {hops * len(pairs):>9}")
    print(f"nets from the edge pins to the top: {to_top}; nets over several tiles' north pins: {broadcast}")
    for fault in hop_faults:
        print(f"  {fault}  FAIL")
    for fault in net_faults[:SHOWN_FAULTS]:
        print(f"  {fault}  FAIL")
    if len(net_faults) > SHOWN_FAULTS:
        print(f"  and {len(net_faults) - SHOWN_FAULTS} more nets  FAIL")
    faults += hop_faults + net_faults
    return not faults


# Self-test

PITCH = 32400
ORIGIN = (5616, 2160)
WIDTH = 30348
HEIGHT = 20000
EXAMPLE_PINS = {"smp_out_valid": 1100, "smp_out_data[0]": 2100, "llr_out_data[0]": 3100, "scan_out[0]": 4100}


def example_tile(folder, name, moved=None):
    """Abstract and routed-tile PINS of a tile with four twin pairs, one pin optionally moved by 1 um."""
    pins = {}
    for out_pin, y in EXAMPLE_PINS.items():
        pins[out_pin] = ("OUTPUT", WIDTH, y)
        pins[twin(out_pin)] = ("INPUT", 0, y + (1000 if twin(out_pin) == moved else 0))
    lef = ["VERSION 5.8 ;", "MACRO sod_tile", "  CLASS BLOCK ;", f"  SIZE {WIDTH / 1000} BY {HEIGHT / 1000} ;",
           "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
           f"        RECT 5.0 {HEIGHT / 1000 - 0.042} 5.024 {HEIGHT / 1000 + 0.042} ;", "    END", "  END clk"]
    defs = ["VERSION 5.8 ;", "DESIGN sod_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;", f"PINS {len(pins) + 1} ;",
            f"    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) "
            f"+ FIXED ( 5012 {HEIGHT} ) N ;"]
    for pin, (direction, x, y) in pins.items():
        lef += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
                f"        RECT {(x - 42) / 1000} {(y - 12) / 1000} {(x + 42) / 1000} {(y + 12) / 1000} ;",
                "    END", f"  END {pin}"]
        defs.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL + PORT "
                    f"+ LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( {x} {y} ) N ;")
    lef += ["END sod_tile", "END LIBRARY"]
    defs += ["END PINS", "END DESIGN"]
    (folder / f"{name}.lef").write_text("\n".join(lef) + "\n")
    (folder / f"{name}_tile.def").write_text("\n".join(defs) + "\n")
    return folder / f"{name}.lef", folder / f"{name}_tile.def"


def example_array(folder, name, change=None):
    """A top of 16 tiles joined hop by hop, with one change: jog, via, layer, skip, missing, buffer, garbled."""
    def tile(k):
        return "u_tile\\[%d\\]" % k

    def x(k):
        return ORIGIN[0] + k * PITCH

    components = [f"    - {tile(k)} sod_tile + FIXED ( {x(k)} {ORIGIN[1]} ) N ;" for k in range(TILES)]
    components.append("    - u_hop_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;")
    nets = []
    for k in range(TILES - 1):
        for out_pin, y in EXAMPLE_PINS.items():
            in_pin = twin(out_pin)
            y += ORIGIN[1]
            start, end = x(k) + WIDTH + 9, x(k + 1) - 27
            terms = f"( {tile(k + 1)} {in_pin} ) ( {tile(k)} {out_pin} )"
            route = f"+ ROUTED M4 ( {start} {y} ) ( {end} * )"
            picked = k == 7 and out_pin == "smp_out_data[0]"
            if picked and change == "jog":
                route = f"+ ROUTED M4 ( {start} {y} ) ( {start + 900} * ) ( * {y + 144} ) ( {end} * )"
            elif picked and change == "via":
                route += f" NEW M4 ( {start + 900} {y} ) VIA45"
            elif picked and change == "layer":
                route = f"+ ROUTED M6 ( {start} {y} ) ( {end} * )"
            elif picked and change == "skip":
                terms = f"( {tile(k + 2)} {in_pin} ) ( {tile(k)} {out_pin} )"
                route = f"+ ROUTED M4 ( {start} {y} ) ( {x(k + 2) - 27} * )"
            elif picked and change == "missing":
                continue
            elif picked and change == "buffer":
                terms += " ( u_hop_buffer A )"
            elif picked and change == "garbled":
                route = f"+ ROUTED M4 ( {start} {y} ) ( {end} * ) ~~"
            nets.append(f"    - hop_{k}_{len(nets)} {terms} + USE SIGNAL\n      {route} ;")
    for out_pin, y in EXAMPLE_PINS.items():
        nets.append(f"    - in_{len(nets)} ( PIN in_{len(nets)} ) ( {tile(0)} {twin(out_pin)} ) + USE SIGNAL ;")
        nets.append(f"    - out_{len(nets)} ( PIN out_{len(nets)} ) ( {tile(TILES - 1)} {out_pin} ) + USE SIGNAL ;")
    nets.append("    - clk " + " ".join(f"( {tile(k)} clk )" for k in range(TILES)) + " ( PIN clk ) + USE CLOCK ;")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sod_array ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 542160 30000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    path = folder / f"{name}.def"
    path.write_text("\n".join(lines) + "\n")
    return path


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        lef, tile_def = example_tile(folder, "tile")
        moved_lef, moved_def = example_tile(folder, "moved", moved="scan_in[0]")
        good = ["--tile-lef", lef, "--tile-def", tile_def]
        cases = [("straight hops", ["--array", example_array(folder, "good"), *good], 0, "tile_wires: PASS")]
        for change, reason in (("jog", "a jog"), ("via", "via VIA45"), ("layer", "on M6"),
                               ("skip", "are not neighbours"), ("missing", "misses 1 of 4 connections"),
                               ("buffer", "3 pins"), ("garbled", "unparsed routing")):
            cases.append((f"hop 7 {change}", ["--array", example_array(folder, change, change), *good], 1, reason))
        cases += [
            ("scan_in[0] 1 um above scan_out[0]",
             ["--array", example_array(folder, "good"), "--tile-lef", moved_lef, "--tile-def", moved_def], 1,
             "scan_out[0] at y"),
            ("abstract and tile DEF disagree",
             ["--array", example_array(folder, "good"), "--tile-lef", lef, "--tile-def", moved_def], 1,
             "abstract and tile DEF differ"),
            ("missing tile DEF", ["--array", example_array(folder, "good"), "--tile-lef", lef,
                                  "--tile-def", folder / "none.def"], 1, "cannot run"),
        ]
        return design_db.run_cases(Path(__file__), cases)


def main():
    array, lef, tile_def = default_inputs()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--array", default=array, help="routed top DEF")
    parser.add_argument("--tile-lef", default=lef, help="tile abstract")
    parser.add_argument("--tile-def", default=tile_def, help="routed tile DEF, for its PINS")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(Path(args.array), Path(args.tile_lef), Path(args.tile_def))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"tile_wires: FAIL, cannot run: {error}")
        return 1
    print("tile_wires: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
