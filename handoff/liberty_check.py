#!/usr/bin/env python3
"""Tile timing views of each corner against the tile abstract and the kit's corners."""

import argparse
import gzip
import os
import re
import sys
import tempfile
from pathlib import Path

import handoff_db
from handoff_db import CheckError, ROOT
from lef_check import Lef

NAME = "liberty_check"
CELL = "sod_tile"
CORNERS = ("SS", "TT", "FF")
CLOCK = "clk"
NOMINALS = ("nom_process", "nom_voltage", "nom_temperature")
# A simple attribute may end at the line end instead of a semicolon, so line ends are tokens
TOKEN = re.compile(r'\n|[ \t\r\f\v]+|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token == "\n":
            yield token
            continue
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token[1:-1] if token.startswith('"') else token
    if position != len(text):
        raise CheckError(f"{path}: unreadable text at offset {position}")


def read_liberty(path):
    """The library group, with simple attributes and nested groups; complex attributes are kept as lists."""
    path = handoff_db.need_file(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    stream = list(tokens(text, path))
    index = 0
    stack = []
    library = None

    def fail(message):
        raise CheckError(f"{path}: {message} near token {index} ({' '.join(stream[index:index + 6])})")

    def skip_lines(at):
        while at < len(stream) and stream[at] == "\n":
            at += 1
        return at

    while True:
        index = skip_lines(index)
        if index >= len(stream):
            break
        word = stream[index]
        if word == "}":
            if not stack:
                fail("unmatched }")
            stack.pop()
            index += 1
            continue
        after = skip_lines(index + 1)
        if after >= len(stream):
            fail("unexpected end")
        if stream[after] == ":":
            end = after + 1
            while end < len(stream) and stream[end] not in (";", "}", "\n"):
                end += 1
            if not stack:
                fail("attribute outside the library")
            stack[-1].attributes[word] = " ".join(stream[after + 1:end])
            index = end + 1 if end < len(stream) and stream[end] == ";" else end
        elif stream[after] == "(":
            end = after + 1
            while end < len(stream) and stream[end] not in (")", "(", "{", "}", ";"):
                end += 1
            if end >= len(stream) or stream[end] != ")":
                fail("unclosed (")
            arguments = [value for value in stream[after + 1:end] if value not in (",", "\n")]
            following = skip_lines(end + 1)
            if following < len(stream) and stream[following] == "{":
                group = Group(word, arguments)
                if stack:
                    stack[-1].groups.append(group)
                elif library is None:
                    library = group
                else:
                    fail("a second top-level group")
                stack.append(group)
                index = following + 1
            else:
                if not stack:
                    fail("attribute outside the library")
                stack[-1].attributes.setdefault(word, arguments)
                index = following + 1 if following < len(stream) and stream[following] == ";" else end + 1
        else:
            fail("unparsed statement")
    if stack:
        raise CheckError(f"{path}: group {stack[-1].kind} {stack[-1].name} is not closed")
    if library is None or library.kind != "library":
        raise CheckError(f"{path}: no library group")
    return library


def cell_pins(cell):
    """{pin: (direction, is clock)} of a cell, bus members taking the bus direction where they give none."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = (pin.attributes.get("direction"), pin.attributes.get("clock") == "true")
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name] = (pin.attributes.get("direction", bus.attributes.get("direction")),
                              pin.attributes.get("clock") == "true")
    return pins


def kit_nominals(kit_dir, corner):
    candidates = sorted(Path(kit_dir).glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    if not candidates:
        raise CheckError(f"no kit Liberty of corner {corner} in {kit_dir}")
    library = read_liberty(candidates[0])
    return {name: float(library.attributes[name]) for name in NOMINALS}, candidates[0].name


def check_view(path, corner, lef, kit_dir):
    library = read_liberty(path)
    passed = True

    def item(text, ok):
        nonlocal passed
        passed &= ok
        print(f"{corner} {text}  {'pass' if ok else 'FAIL'}")

    cells = library.children("cell")
    item(f"cells: {', '.join(cell.name for cell in cells) or 'none'}  expected {CELL}",
         [cell.name for cell in cells] == [CELL])
    if not cells:
        return False
    pins = cell_pins(cells[0])
    signals = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    turned = [f"{name} {pins[name][0]} not {signals[name]['direction'].lower()}"
              for name in sorted(set(signals) & set(pins))
              if (pins[name][0] or "").lower() != (signals[name]["direction"] or "").lower()]
    directions = {}
    for direction, _ in pins.values():
        directions[direction] = directions.get(direction, 0) + 1
    print(f"{corner} pins: {len(pins)} ({', '.join(f'{count} {direction}' for direction, count in sorted(directions.items(), key=str))}), "
          f"LEF signal pins {len(signals)}, pg_pins {', '.join(pin.name for pin in cells[0].children('pg_pin')) or 'none'}")
    item(f"LEF signal pins missing {len(missing)}{' (' + ', '.join(missing[:3]) + ')' if missing else ''}, "
         f"pins not in the LEF {len(extra)}{' (' + ', '.join(extra[:3]) + ')' if extra else ''}  expected 0 and 0",
         not missing and not extra)
    item(f"pins of another direction than the LEF: {len(turned)}{' (' + '; '.join(turned[:3]) + ')' if turned else ''}"
         f"  expected 0", not turned)
    clocks = sorted(name for name, (_, clock) in pins.items() if clock)
    item(f"clock pins: {', '.join(clocks) or 'none'}  expected {CLOCK}", clocks == [CLOCK])

    # Corner
    item(f"library {library.name}  expected {CELL}_{corner}", library.name == f"{CELL}_{corner}")
    nominal, kit_name = kit_nominals(kit_dir, corner)
    own = {}
    for name in NOMINALS:
        try:
            own[name] = float(library.attributes[name])
        except (KeyError, ValueError):
            raise CheckError(f"{path}: no {name}") from None
    item(f"{', '.join(f'{name} {own[name]:g}' for name in NOMINALS)}  expected those of {kit_name}",
         all(abs(own[name] - nominal[name]) < 1e-6 for name in NOMINALS))
    conditions = library.children("operating_conditions")
    default = library.attributes.get("default_operating_conditions")
    if conditions or default:
        named = [group for group in conditions if group.name == default] if default else conditions
        values = named[0].attributes if named else {}
        try:
            same = bool(named) and all(abs(float(values[key]) - nominal["nom_" + key]) < 1e-6
                                       for key in ("process", "voltage", "temperature"))
        except (KeyError, ValueError):
            same = False
        item(f"operating_conditions {', '.join(group.name for group in conditions) or 'none'}, "
             f"default {default or 'none'}  expected the kit's {corner} values", same)
    else:
        print(f"{corner} operating_conditions: none, the nominal values above stand for the corner")
    return passed


def check(views, lef_path, kit_dir):
    lef = Lef(lef_path)
    paths = {corner: Path(views) / f"{CELL}_{corner}.lib" for corner in CORNERS}
    print(f"inputs: {', '.join(path.name for path in paths.values())} in {views}, {lef_path}")
    results = [check_view(paths[corner], corner, lef, kit_dir) for corner in CORNERS]
    return all(results)


def write_view(path, library="sod_tile_SS", voltage=0.63, cells=(CELL,), drop=None, clock=True, direction="output"):
    lines = [f"library ({library}) {{", "  time_unit : \"1ps\";", "  nom_process : 1.0;", "  nom_temperature : 100.0;",
             f"  nom_voltage : {voltage};", "  type (\"bus2\") { base_type : array; data_type : bit; bit_width : 2; "
             "bit_from : 1; bit_to : 0; downto : true; }"]
    for cell in cells:
        lines += [f"  cell (\"{cell}\") {{", "    area : 10;", "    pg_pin(\"VDD\") { pg_type : primary_power; }"]
        lines += ["    pin(\"clk\") {", "      direction : input;"] + (["      clock : true;"] if clock else []) + ["    }"]
        lines += ["    bus(\"q\") {", "      bus_type : bus2;", f"      direction : {direction};"]
        for bit in (1, 0):
            if drop != f"q[{bit}]":
                lines += [f"      pin(\"q[{bit}]\") {{", "        timing() {", "          related_pin : \"clk\";",
                          "          cell_rise(scalar) { values(\"10.0\"); }", "        }", "      }"]
        lines += ["    }", "  }"]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def self_test():
    from lef_check import write_lef
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        write_lef(folder / "tile.lef", [("clk", "INPUT", "SIGNAL", "M5", (4.988, 19.958, 5.012, 20.042)),
                                        ("q[0]", "OUTPUT", "SIGNAL", "M4", (9.958, 4.988, 10.042, 5.012)),
                                        ("q[1]", "OUTPUT", "SIGNAL", "M4", (9.958, 5.988, 10.042, 6.012))],
                  ["M1", "M2", "M3", "M4", "M5", "M6"])
        kit = folder / "kit"
        kit.mkdir()
        nominal = {"SS": (0.63, 100.0), "TT": (0.7, 25.0), "FF": (0.77, 0.0)}
        for corner, (voltage, temperature) in nominal.items():
            (kit / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib").write_text(
                f"library (kit_{corner}) {{\n  nom_process : 1;\n  nom_temperature : {temperature};\n"
                f"  nom_voltage : {voltage};\n}}\n")

        def views(label, **changes):
            (folder / label).mkdir()
            for corner, (voltage, temperature) in nominal.items():
                path = folder / label / f"{CELL}_{corner}.lib"
                settings = {"library": f"sod_tile_{corner}", "voltage": voltage}
                if corner == "TT":
                    settings.update(changes)
                write_view(path, **settings)
                path.write_text(path.read_text().replace("nom_temperature : 100.0", f"nom_temperature : {temperature}"))
            return ["--views", folder / label]

        common = ["--lef", folder / "tile.lef", "--kit", kit]
        cases = [
            ("views of the three corners", views("good"), 0),
            ("TT view missing pin q[0]", views("missing", drop="q[0]"), 1),
            ("TT view with q as an input", views("direction", direction="input"), 1),
            ("TT view without a clock pin", views("clock", clock=False), 1),
            ("TT view named sod_tile_SS", views("name", library="sod_tile_SS"), 1),
            ("TT view at 0.63 V", views("voltage", voltage=0.63), 1),
            ("TT view with two cells", views("cells", cells=(CELL, "sod_spare")), 1),
        ]
        cases = [(label, [*arguments, *common], expected) for label, arguments, expected in cases]
        broken = views("broken")
        damaged = folder / "broken" / f"{CELL}_TT.lib"
        damaged.write_text(damaged.read_text().replace("area : 10;", "area : 10; }}"))
        cases.append(("TT view with an unmatched brace", [*broken, *common], 1))
        cases.append(("no FF view", [*views("no_ff"), *common], 1))
        (folder / "no_ff" / f"{CELL}_FF.lib").unlink()
        return handoff_db.run_cases(Path(__file__), cases)


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    views = ROOT / "build/sod_tile/pnr/views"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=views, type=Path, help="folder of sod_tile_SS.lib, _TT and _FF")
    parser.add_argument("--lef", default=views / "sod_tile.lef", type=Path)
    parser.add_argument("--kit", default=flow_home / "platforms/asap7/lib/NLDM", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(args.views, args.lef, args.kit)
    except (CheckError, OSError, ValueError) as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        return 1
    return handoff_db.finish(NAME, passed)


if __name__ == "__main__":
    sys.exit(main())
