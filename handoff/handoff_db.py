"""DEF sections and self-test cases shared by the hand-off checks."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILES = 16

# DEF orientation as a map of a pin's relative point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def finish(name, passed):
    print(f"{name}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing input: {path}")
    return path


class Def:
    """Units, die area and the statements of a section of a DEF."""

    def __init__(self, path):
        self.path = need_file(path)
        self.text = self.path.read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", self.text, re.M)
        if not die:
            raise CheckError(f"{path}: no DIEAREA")
        points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) != 2:
            raise CheckError(f"{path}: DIEAREA is a polygon of {len(points)} points, not a rectangle")
        (x0, y0), (x1, y1) = points
        self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def microns(self, value):
        return value / self.units

    def section(self, name):
        start = re.search(rf"^{name}\s+(\d+)\s*;", self.text, re.M)
        if not start:
            raise CheckError(f"{self.path}: no {name} section")
        end = self.text.find(f"\nEND {name}", start.end())
        if end < 0:
            raise CheckError(f"{self.path}: {name} section has no end")
        statements = [s.strip() for s in self.text[start.end():end].split(";")]
        statements = [s for s in statements if s]
        if len(statements) != int(start.group(1)):
            raise CheckError(f"{self.path}: {name} declares {start.group(1)} entries, {len(statements)} read")
        return statements

    def components(self):
        """{name: (master, x, y, orientation)} of the placed components."""
        found = {}
        for statement in self.section("COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{self.path}: unparsed component: {statement[:80]}")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not place:
                raise CheckError(f"{self.path}: component {words[1]} is not placed")
            found[unescape(words[1])] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
        return found

    def pins(self):
        """{name: {"direction", "use", "shapes": [(layer, (x0, y0, x1, y1))]}} in die coordinates."""
        found = {}
        for statement in self.section("PINS"):
            name, pin = self._pin(statement)
            if name in found:
                raise CheckError(f"{self.path}: pin {name} given twice")
            found[name] = pin
        return found

    def _pin(self, statement):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise CheckError(f"{self.path}: unparsed pin: {statement[:80]}")
        name = unescape(tokens[1])
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[[], None]]
        index = 2

        def point(at):
            if tokens[at] != "(" or tokens[at + 3] != ")":
                raise ValueError
            return int(tokens[at + 1]), int(tokens[at + 2])

        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ValueError
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("NET", "DIRECTION", "USE"):
                    if keyword != "NET":
                        pin[keyword.lower()] = tokens[index]
                    index += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "PORT":
                    if ports[-1][0] or ports[-1][1]:
                        ports.append([[], None])
                elif keyword == "LAYER":
                    layer = tokens[index]
                    index += 1
                    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    ports[-1][0].append((layer, point(index), point(index + 4)))
                    index += 8
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    ports[-1][1] = (point(index), tokens[index + 4])
                    index += 5
                else:
                    raise CheckError(f"{self.path}: pin {name}: unhandled + {keyword}")
        except (IndexError, ValueError):
            raise CheckError(f"{self.path}: unparsed pin: {statement[:120]}") from None

        for shapes, place in ports:
            if not shapes:
                continue
            if place is None:
                raise CheckError(f"{self.path}: pin {name} has a port that is not placed")
            (origin_x, origin_y), orientation = place
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{self.path}: pin {name}: orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, first, second in shapes:
                corners = [turn(*first), turn(*second)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return name, pin


def run_cases(script, cases, interpreter=None):
    """Runs the check on each case and compares its exit code; 0 when all behave."""
    wrong = 0
    for label, arguments, expected in cases:
        command = [*(interpreter or [sys.executable]), str(script), *map(str, arguments)]
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"self-test case: {label} (expect exit {expected})")
        for line in (result.stdout + result.stderr).splitlines():
            print(f"    {line}")
        verdict = "as expected" if result.returncode == expected else "WRONG"
        print(f"self-test {label}: exit {result.returncode}, {verdict}")
        wrong += result.returncode != expected
    print(f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def write_def(path, design, die, components=(), pins=()):
    """Small DEF for the self-tests: components (name, master, x, y, orientation), pins as PINS text."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation in components:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {master} + FIXED ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines.extend(pins)
    lines.append("END PINS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")
