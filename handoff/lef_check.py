#!/usr/bin/env python3
"""Tile abstract against the routed tile DEF: size, pins and obstructions."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import handoff_db
from handoff_db import CheckError, ROOT

NAME = "lef_check"
MACRO = "sod_tile"
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_LAYER = "M6"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTION_LAYERS = [f"M{index}" for index in range(1, 7)]
METAL = re.compile(r"^M(\d+)$")
TOLERANCE = 0.0005  # um, half the 1 nm grid


class Lef:
    """One macro of an abstract: size, pins with their rectangles, obstructions."""

    def __init__(self, path):
        self.path = handoff_db.need_file(path)
        self.macros = []
        self.size = None
        self.origin = (0.0, 0.0)
        self.macro_class = None
        self.pins = {}
        self.obstructions = []
        self._read()

    def _fail(self, number, line):
        raise CheckError(f"{self.path}:{number}: unparsed line: {line.strip()[:80]}")

    def _read(self):
        blocks = []
        pin = None
        layer = None
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            inside = blocks[-1] if blocks else None
            if keyword == "END":
                if not blocks:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    self._fail(number, raw)
                closed = blocks.pop()
                if closed in ("PORT", "OBS"):
                    layer = None
                continue
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and inside is None:
                continue
            if keyword == "UNITS" and inside is None:
                blocks.append("UNITS")
            elif keyword == "DATABASE" and inside == "UNITS":
                continue
            elif keyword == "MACRO" and inside is None:
                self.macros.append(words[1])
                blocks.append("MACRO")
            elif inside == "MACRO" and keyword in ("FOREIGN", "SYMMETRY", "SITE"):
                continue
            elif inside == "MACRO" and keyword == "CLASS":
                self.macro_class = " ".join(words[1:])
            elif inside == "MACRO" and keyword == "ORIGIN":
                self.origin = (float(words[1]), float(words[2]))
            elif inside == "MACRO" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                self.size = (float(words[1]), float(words[3]))
            elif inside == "MACRO" and keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in self.pins:
                    raise CheckError(f"{self.path}:{number}: pin {words[1]} given twice")
                self.pins[words[1]] = pin
                blocks.append("PIN")
            elif inside == "MACRO" and keyword == "OBS":
                blocks.append("OBS")
            elif inside == "PIN" and keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif inside == "PIN" and keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                continue
            elif inside == "PIN" and keyword == "PORT":
                blocks.append("PORT")
            elif inside in ("PORT", "OBS") and keyword == "LAYER":
                layer = words[1]
            elif inside in ("PORT", "OBS") and keyword == "RECT" and layer:
                values = [float(word) for word in words[1:] if word != "MASK"]
                if len(values) not in (4, 5):
                    self._fail(number, raw)
                x0, y0, x1, y1 = values[-4:]
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin["shapes"] if inside == "PORT" else self.obstructions).append((layer, rect))
            else:
                self._fail(number, raw)
        if blocks:
            raise CheckError(f"{self.path}: {blocks[-1]} is not closed")


def edge_of(rect, die):
    """Die edges that a pin rectangle touches."""
    x0, y0, x1, y1 = rect
    edges = []
    if x0 <= die[0] <= x1:
        edges.append("west")
    if x0 <= die[2] <= x1:
        edges.append("east")
    if y0 <= die[3] <= y1:
        edges.append("north")
    if y0 <= die[1] <= y1:
        edges.append("south")
    return edges


def in_units(rects, units):
    return sorted((layer, tuple(round(value * units) for value in rect)) for layer, rect in rects)


def close(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def same_shapes(shapes, others):
    left = list(others)
    for layer, rect in shapes:
        for index, (other_layer, other_rect) in enumerate(left):
            if other_layer == layer and close(rect, other_rect):
                del left[index]
                break
        else:
            return False
    return not left


def pin_difference(name, pin, other):
    """What differs between a pin and the reference's pin of that name, or None."""
    found = [f"{field} {pin[field]}, reference {other[field]}"
             for field in ("direction", "use") if pin[field] != other[field]]
    if len(pin["shapes"]) != len(other["shapes"]):
        found.append(f"{len(pin['shapes'])} rectangles, reference {len(other['shapes'])}")
    elif not same_shapes(pin["shapes"], other["shapes"]):
        found.append("rectangles")
    return f"{name} {', '.join(found)}" if found else None


def compare(lef, reference, item):
    names = ", ".join(lef.macros) or "none"
    reference_names = ", ".join(reference.macros) or "none"
    same = lef.macros == reference.macros and lef.macro_class == reference.macro_class
    item(f"macro {names}, class {lef.macro_class}"
         f"{' equal the reference' if same else f', reference {reference_names}, class {reference.macro_class}'}",
         same)

    for label, ours, theirs, form in [("size", lef.size, reference.size, "{0:.3f} x {1:.3f}"),
                                      ("origin", lef.origin, reference.origin, "{0:g} {1:g}")]:
        same = close(ours, theirs)
        item(f"{label} {form.format(*ours)}"
             f"{' equals the reference' if same else ', reference ' + form.format(*theirs)}", same)

    # A pin counts as a supply when either side gives it USE POWER or GROUND.
    supplies = {name for abstract in (lef, reference) for name, pin in abstract.pins.items()
                if pin["use"] in ("POWER", "GROUND")}
    for kind in ("signal", "supply"):
        names = {name for name in set(lef.pins) | set(reference.pins) if (name in supplies) == (kind == "supply")}
        missing = sorted(name for name in names if name not in lef.pins)
        extra = sorted(name for name in names if name not in reference.pins)
        differ = [difference for name in sorted(names - set(missing) - set(extra))
                  if (difference := pin_difference(name, lef.pins[name], reference.pins[name]))]
        equal = len(names) - len(missing) - len(extra) - len(differ)
        text = f"{kind} pins: {equal} of {len(names)} equal the reference"
        if differ:
            text += f", {len(differ)} differ ({'; '.join(differ[:3])})"
        if missing:
            text += f", {len(missing)} missing from the LEF ({', '.join(missing[:3])})"
        if extra:
            text += f", {len(extra)} not in the reference ({', '.join(extra[:3])})"
        item(text, equal == len(names))


def check(lef_path, def_path, reference_path=None):
    lef = Lef(lef_path)
    reference = Lef(reference_path) if reference_path else None
    if reference and reference.size is None:
        raise CheckError(f"{reference_path}: no SIZE")
    layout = handoff_db.Def(def_path)
    pins = layout.pins()
    print(f"inputs: {lef_path}, {def_path}" + (f", reference {reference_path}" if reference else ""))
    passed = True

    def item(text, ok):
        nonlocal passed
        passed &= ok
        print(f"{text}  {'pass' if ok else 'FAIL'}")

    item(f"macros: {', '.join(lef.macros) or 'none'}, class {lef.macro_class}  expected {MACRO}, class BLOCK",
         lef.macros == [MACRO] and lef.macro_class == "BLOCK")
    if lef.size is None:
        raise CheckError(f"{lef_path}: no SIZE")
    die = layout.die
    die_size = (layout.microns(die[2] - die[0]), layout.microns(die[3] - die[1]))
    item(f"SIZE {lef.size[0]:.3f} x {lef.size[1]:.3f}, origin {lef.origin[0]:g} {lef.origin[1]:g}, "
         f"DEF DIEAREA {die_size[0]:.3f} x {die_size[1]:.3f} at ({die[0]}, {die[1]})",
         die[:2] == (0, 0) and lef.origin == (0.0, 0.0)
         and round(lef.size[0] * layout.units) == die[2] and round(lef.size[1] * layout.units) == die[3])

    # Signal pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    abstract = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(abstract))
    extra = sorted(set(abstract) - set(signals))
    item(f"signal pins: DEF {len(signals)}, LEF {len(abstract)}, missing from the LEF {len(missing)}"
         f"{' (' + ', '.join(missing[:3]) + ')' if missing else ''}, not in the DEF {len(extra)}"
         f"{' (' + ', '.join(extra[:3]) + ')' if extra else ''}  expected 0 and 0", not missing and not extra)

    by_place = Counter()
    moved = []
    misplaced = []
    turned = []
    for name in sorted(set(signals) & set(abstract)):
        wanted = in_units(signals[name]["shapes"], 1)
        found = in_units(abstract[name]["shapes"], layout.units)
        if found != wanted:
            moved.append(f"{name} LEF {found[:1]} DEF {wanted[:1]}")
        for layer, rect in abstract[name]["shapes"]:
            edges = edge_of(tuple(round(value * layout.units) for value in rect), die)
            place = edges[0] if len(edges) == 1 else "+".join(edges) or "inside"
            by_place[(place, layer)] += 1
            if EDGE_LAYERS.get(place) != layer:
                misplaced.append(f"{name} on {layer} at the {place}")
        direction = (signals[name]["direction"] or "").upper()
        if direction != (abstract[name]["direction"] or "").upper():
            turned.append(f"{name} DEF {direction} LEF {abstract[name]['direction']}")
    for (place, layer), count in sorted(by_place.items()):
        allowed = EDGE_LAYERS.get(place) == layer
        print(f"signal pin shapes {place:<6} {layer:<4} {count:>5}  {'pass' if allowed else 'FAIL'}")
    item(f"signal pins whose LEF rectangles differ from the DEF: {len(moved)}"
         f"{' (' + '; '.join(moved[:3]) + ')' if moved else ''}  expected 0", not moved)
    item(f"signal pins off west/east M4 or north M5: {len(misplaced)}"
         f"{' (' + '; '.join(misplaced[:3]) + ')' if misplaced else ''}  expected 0", not misplaced)
    item(f"signal pins of another direction: {len(turned)}"
         f"{' (' + '; '.join(turned[:3]) + ')' if turned else ''}  expected 0", not turned)

    # Supply pins
    supplies = {name: pin for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    listed = ", ".join(f"{name} {pin['use']}" for name, pin in sorted(supplies.items())) or "none"
    item(f"supply pins: {listed}  expected VDD POWER, VSS GROUND",
         {name: pin["use"] for name, pin in supplies.items()} == SUPPLIES)
    for name in SUPPLIES:
        if name not in lef.pins or name not in pins:
            item(f"{name}: in the LEF {name in lef.pins}, in the DEF {name in pins}", False)
            continue
        shapes = lef.pins[name]["shapes"]
        layers = Counter(layer for layer, _ in shapes)
        same = in_units(shapes, layout.units) == in_units(pins[name]["shapes"], 1)
        stray = Counter("+".join(edge_of(tuple(round(value * layout.units) for value in rect), die)) or "inside"
                        for layer, rect in shapes if layer != SUPPLY_LAYER)
        where = ", ".join(f"{count} at the {place}" for place, count in sorted(stray.items()))
        item(f"{name}: {', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items())) or 'no shapes'}"
             f"{' (off ' + SUPPLY_LAYER + ': ' + where + ')' if stray else ''}, "
             f"{'same' if same else 'other'} rectangles as the DEF  expected {SUPPLY_LAYER} only",
             set(layers) == {SUPPLY_LAYER} and same)

    # Obstructions
    layers = Counter(layer for layer, _ in lef.obstructions)
    metals = sorted((layer for layer in layers if METAL.match(layer)), key=lambda layer: int(layer[1:]))
    others = sorted(layer for layer in layers if not METAL.match(layer))
    item(f"OBS metal layers: {', '.join(metals) or 'none'}  expected {OBSTRUCTION_LAYERS[0]} to "
         f"{OBSTRUCTION_LAYERS[-1]}", metals == OBSTRUCTION_LAYERS)
    if others:
        print(f"OBS other layers: {', '.join(others)}")
    outside = [f"{layer} {rect}" for layer, rect in lef.obstructions
               if rect[0] < lef.origin[0] or rect[1] < lef.origin[1] or rect[2] > lef.size[0] or rect[3] > lef.size[1]]
    item(f"OBS rectangles past the outline: {len(outside)}{' (' + outside[0] + ')' if outside else ''}  expected 0",
         not outside)

    # Reference abstract
    if reference:
        compare(lef, reference, item)
    return passed


def def_pin(name, layer, rect, at, direction="INPUT", use="SIGNAL"):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n      + PORT\n"
            f"        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n"
            f"        + FIXED ( {at[0]} {at[1]} ) N ;")


def write_lef(path, pins, obstructions, size="10 BY 20"):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {MACRO}", f"  FOREIGN {MACRO} 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, direction, use, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:.3f}" for value in rect) + " ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in obstructions:
        lines += [f"    LAYER {layer} ;", "     RECT 0.000 0.000 10.000 20.000 ;"]
    lines += ["  END", f"END {MACRO}", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def self_test():
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        handoff_db.write_def(folder / "tile.def", MACRO, (0, 0, 10000, 20000), pins=[
            def_pin("d_west", "M4", (-42, -12, 42, 12), (0, 5000)),
            def_pin("q_east", "M4", (-42, -12, 42, 12), (10000, 5000), "OUTPUT"),
            def_pin("clk", "M5", (-12, -42, 12, 42), (5000, 20000)),
            def_pin("VDD", "M6", (-16, -144, 16, 144), (16, 1000), "INOUT", "POWER"),
            def_pin("VSS", "M6", (-16, -144, 16, 144), (16, 3000), "INOUT", "GROUND"),
        ])
        good = [("d_west", "INPUT", "SIGNAL", "M4", (-0.042, 4.988, 0.042, 5.012)),
                ("q_east", "OUTPUT", "SIGNAL", "M4", (9.958, 4.988, 10.042, 5.012)),
                ("clk", "INPUT", "SIGNAL", "M5", (4.988, 19.958, 5.012, 20.042)),
                ("VDD", "INOUT", "POWER", "M6", (0.0, 0.856, 0.032, 1.144)),
                ("VSS", "INOUT", "GROUND", "M6", (0.0, 2.856, 0.032, 3.144))]
        layers = ["M1", "M2", "M3", "M4", "M5", "M6"]

        def variant(label, pins=good, obstructions=layers, size="10 BY 20"):
            write_lef(folder / f"{label}.lef", pins, obstructions, size)
            return folder / f"{label}.lef"

        def changed(pin, **fields):
            return [(entry[0], entry[1], entry[2], fields.get("layer", entry[3]), fields.get("rect", entry[4]))
                    if entry[0] == pin else entry for entry in good]

        cases = [
            ("abstract of the DEF", variant("good"), 0),
            ("west pin moved up 0.1 um", variant("moved", changed("d_west", rect=(-0.042, 5.088, 0.042, 5.112))), 1),
            ("north pin on M4", variant("wrong_layer", changed("clk", layer="M4")), 1),
            ("VDD on M5", variant("supply_layer", changed("VDD", layer="M5")), 1),
            ("no M3 obstruction", variant("no_m3", obstructions=["M1", "M2", "M4", "M5", "M6"]), 1),
            ("missing pin", variant("missing", [entry for entry in good if entry[0] != "q_east"]), 1),
            ("extra pin", variant("extra", good + [("spare", "INPUT", "SIGNAL", "M4", (-0.042, 7.988, 0.042, 8.012))]), 1),
            ("SIZE off by 0.054 um", variant("size", size="10.054 BY 20"), 1),
        ]
        cases = [(label, ["--lef", lef, "--def", folder / "tile.def"], expected) for label, lef, expected in cases]
        broken = folder / "broken.lef"
        broken.write_text((folder / "good.lef").read_text().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  DENSITY 1 ;"))
        cases.append(("unparsed line", ["--lef", broken, "--def", folder / "tile.def"], 1))
        cases.append(("missing DEF", ["--lef", folder / "good.lef", "--def", folder / "none.def"], 1))

        # Against a reference abstract
        for label, reference, expected in [
            ("same as itself", "good", 0),
            ("reference pin moved 0.1 um", "moved", 1),
            ("reference with an extra pin", "extra", 1),
            ("reference SIZE off by 0.054 um", "size", 1),
            ("missing reference", "none", 1),
        ]:
            arguments = ["--lef", folder / "good.lef", "--def", folder / "tile.def"]
            cases.append((label, arguments + ["--same-as", folder / f"{reference}.lef"], expected))
        return handoff_db.run_cases(Path(__file__), cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=ROOT / "build/sod_tile/pnr/views/sod_tile.lef", type=Path)
    parser.add_argument("--def", dest="def_path", default=ROOT / "build/sod_tile/pnr/final.def", type=Path)
    parser.add_argument("--same-as", dest="reference", type=Path, metavar="REFERENCE_LEF",
                        help="also require this abstract's macro, size and pins")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(args.lef, args.def_path, args.reference)
    except (CheckError, OSError, ValueError) as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        return 1
    return handoff_db.finish(NAME, passed)


if __name__ == "__main__":
    sys.exit(main())
