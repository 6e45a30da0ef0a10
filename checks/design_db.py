"""Connectivity of a gate-level netlist or a DEF, with pin directions and areas from LEF."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("sod_tile", "sod_array")
TILES = 16
TILE_INSTANCE = re.compile(r"^u_tile\[(\d+)\]$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CONSTANTS = {"1'b0": "<const0>", "1'b1": "<const1>", "1'h0": "<const0>", "1'h1": "<const1>"}


class CheckError(Exception):
    pass


def default_input(level, stage="4_place"):
    return ROOT / "build" / level / "pnr" / f"{stage}.def"


def kit_lefs():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lef_dir = flow_home / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    for lef in lefs:
        if not lef.exists():
            raise CheckError(f"kit LEF missing: {lef}")
    return lefs


def tile_lef():
    return ROOT / "build" / "sod_tile" / "views" / "sod_tile.lef"


class Library:
    """Macro sizes and pin directions."""

    def __init__(self, paths):
        self.sizes = {}
        self.directions = {}
        for path in paths:
            path = Path(path)
            if not path.exists():
                raise CheckError(f"LEF missing: {path}")
            self._read(path)
        if not self.sizes:
            raise CheckError("no macros in the LEF files")

    def _read(self, path):
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.directions[macro] = {}
                pin = None
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1].replace("\\", "")
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

    def area(self, master):
        if master not in self.sizes:
            raise CheckError(f"no LEF size for {master}")
        return self.sizes[master]

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise CheckError(f"no LEF macro {master}")
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        for name, direction in pins.items():
            if re.sub(r"\[\d+\]$", "", name) == base:
                return direction
        raise CheckError(f"{master} has no pin {pin} in LEF")


class Design:
    """Instances, nets and ports of one flat level; a port is the instance None."""

    def __init__(self, name, source):
        self.name = name
        self.source = str(source)
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        self.port_nets = {}
        self.net_uses = {}

    def connect(self, inst, pin, net):
        self.nets.setdefault(net, []).append((inst, pin))
        if inst is None:
            self.port_nets[pin] = net
        else:
            self.pins.setdefault(inst, {})[pin] = net

    def kit_cells(self):
        return {inst: master for inst, master in self.masters.items() if FLAVOUR.search(master)}

    def tiles(self):
        return {inst: master for inst, master in self.masters.items() if TILE_INSTANCE.match(inst)}

    def check_masters(self, library):
        for inst, master in self.masters.items():
            if master not in library.directions:
                raise CheckError(f"{self.source}: {inst} is a {master}, which no LEF holds")


def unescape_verilog(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def unescape_def(name):
    return name.replace("\\", "")


def read_design(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"missing input: {path}")
    text = path.read_text()
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        return read_def(path, text)
    if re.search(r"^\s*module\s", text, re.M):
        return read_verilog(path, text)
    raise CheckError(f"{path}: neither a DEF nor a Verilog netlist")


# DEF

def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    statements = [s.strip() for s in match.group(2).split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path, text):
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = Design(match.group(1), path)

    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        design.masters[unescape_def(words[1])] = words[2]

    for statement in def_section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        design.ports[unescape_def(match.group(1))] = match.group(3)

    for statement in def_section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed net: {statement[:80]}")
        net = unescape_def(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if inst == "PIN":
                design.connect(None, unescape_def(pin), net)
            else:
                inst = unescape_def(inst)
                if inst not in design.masters:
                    raise CheckError(f"{path}: net {net} names an unknown component {inst}")
                design.connect(inst, unescape_def(pin), net)
        design.nets.setdefault(net, [])
        use = re.search(r"\+\s*USE\s+(\w+)", match.group(3) or "")
        if use:
            design.net_uses[net] = use.group(1)
    if not design.masters:
        raise CheckError(f"{path}: no components")
    return design


# Verilog

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise CheckError("text after the last statement of the module")
    return [s for s in statements if s]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand(expression, widths):
    """Bits of a connection expression, MSB first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for item in split_items(expression[1:-1]):
            bits.extend(expand(item, widths))
        return bits
    if expression in CONSTANTS:
        return [CONSTANTS[expression]]
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
        return ["<const1>" if value >> bit & 1 else "<const0>" for bit in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [unescape_verilog(expression)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if expression in widths:
            high, low = widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]
    raise CheckError(f"unparsed connection {expression[:60]}")


def split_items(text):
    items = []
    current = []
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def read_verilog(path, text, top=None):
    text = strip_comments(text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if not modules:
        raise CheckError(f"{path}: no module")
    names = [name for name, _, _ in modules]
    if top is None:
        top = names[-1] if len(names) > 1 else names[0]
    chosen = [m for m in modules if m[0] == top]
    if not chosen:
        raise CheckError(f"{path}: no module {top}")
    name, _, body = chosen[0]
    design = Design(name, path)

    widths = {}
    connections = []
    for statement in split_statements(body):
        match = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
        if match:
            for signal in split_items(match.group(4)):
                signal = unescape_verilog(signal)
                if match.group(2) is not None:
                    widths[signal] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) != "wire":
                    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
                    if match.group(2) is None:
                        design.ports[signal] = direction
                    else:
                        for bit in expand(signal, widths):
                            design.ports[bit] = direction
            continue
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if match:
            connections.append(("assign", match.group(1), match.group(2)))
            continue
        match = re.fullmatch(rf"([A-Za-z_][\w$]*)\s+({IDENT})\s*\((.*)\)", statement, re.S)
        if match:
            connections.append(("cell", match.group(1), unescape_verilog(match.group(2)), match.group(3)))
            continue
        raise CheckError(f"{path}: unparsed statement in {name}: {' '.join(statement.split())[:80]}")

    aliases = {}
    for entry in connections:
        if entry[0] == "assign":
            left = expand(entry[1], widths)
            right = expand(entry[2], widths)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {entry[1]}")
            for target, origin in zip(left, right):
                aliases[target] = origin
    for entry in connections:
        if entry[0] != "cell":
            continue
        _, master, inst, ports = entry
        design.masters[inst] = master
        for pin, expression in re.findall(r"\.\s*(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", ports):
            bits = expand(expression, widths)
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_name, net in zip(names, bits):
                design.connect(inst, pin_name, aliases.get(net, net))
    for port in design.ports:
        design.connect(None, port, aliases.get(port, port))
    if not design.masters:
        raise CheckError(f"{path}: module {name} has no cells")
    return design


# Tracing

class Netlist:
    """A design with its library, able to find drivers and loads."""

    def __init__(self, design, library):
        design.check_masters(library)
        self.design = design
        self.library = library
        self.drivers = {}
        self.loads = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst is None:
                    output = design.ports.get(pin, "INPUT") != "OUTPUT"
                else:
                    output = library.direction(design.masters[inst], pin) in ("OUTPUT", "INOUT")
                if output:
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def input_pins(self, inst):
        master = self.design.masters[inst]
        return {pin: net for pin, net in self.design.pins.get(inst, {}).items()
                if self.library.direction(master, pin) == "INPUT"}

    def output_pins(self, inst):
        master = self.design.masters[inst]
        return {pin: net for pin, net in self.design.pins.get(inst, {}).items()
                if self.library.direction(master, pin) == "OUTPUT"}


def level_library(design, tile_abstract=None):
    """Kit LEFs, plus the tile's abstract when the design holds tiles."""
    paths = kit_lefs()
    if design.tiles():
        paths.append(tile_abstract or tile_lef())
    return Library(paths)


def is_flop(master):
    return re.match(r"^(DFF|SDF)", master) is not None


def is_buffer(master):
    return re.match(r"^(BUF|HB|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


# Self-tests

def write_def(path, name, components, nets, ports=(), clock_nets=()):
    """A small placed DEF: components {inst: master}, nets {net: [(inst or PIN, pin)]}, ports {name: dir}."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (inst, master) in enumerate(components.items()):
        escaped = inst.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {master} + PLACED ( {540 + 54 * index} 540 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(ports)} ;")
    for port, direction in dict(ports).items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, members in nets.items():
        terms = " ".join(f"( {inst.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pin} )"
                         if inst != "PIN" else f"( PIN {pin} )" for inst, pin in members)
        lines.append(f"    - {net} {terms} + USE {'CLOCK' if net in clock_nets else 'SIGNAL'} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def write_tile_lef(path, pins):
    """A tile abstract with only the named pins, {pin: direction}."""
    lines = ["VERSION 5.8 ;", "MACRO sod_tile", "  CLASS BLOCK ;", "  SIZE 30.348 BY 171.18 ;"]
    for pin, direction in pins.items():
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    lines += ["END sod_tile", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def run_cases(script, cases):
    """Runs the check on each case and compares its exit code, and its output with a reason where given."""
    import subprocess
    import sys
    wrong = 0
    for label, arguments, expected, *reason in cases:
        result = subprocess.run([sys.executable, str(script), *map(str, arguments)],
                                capture_output=True, text=True)
        print(f"self-test case: {label} (expect exit {expected}{', ' + repr(reason[0]) if reason else ''})")
        output = result.stdout + result.stderr
        for line in output.splitlines():
            print(f"    {line}")
        matched = result.returncode == expected and all(text in output for text in reason)
        verdict = "as expected" if matched else "WRONG"
        print(f"self-test {label}: exit {result.returncode}, {verdict}")
        wrong += not matched
    print(f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0
