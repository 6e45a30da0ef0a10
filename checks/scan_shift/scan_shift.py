#!/usr/bin/env python3
"""Cell models, chain table and broken netlist copies for the scan shift simulation."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import design_db  # noqa: E402
from design_db import CheckError  # noqa: E402

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
PATH_DEPTH = 64


# Liberty groups

STATEMENT = re.compile(
    r"\s*(?:/\*.*?\*/\s*)*"
    r"(?:(?P<attr>\w+)\s*:\s*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)[ \t]*(?:;|(?=\n))"
    r"|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*(?P<open>[{;]))",
    re.S)
BRACES = re.compile(r"[{}]")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [a.strip().strip('"') for a in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise CheckError("Liberty group without its closing brace")


def parse_group(group, text, start, end, keep):
    position = start
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return
        match = STATEMENT.match(text, position, end)
        if not match:
            raise CheckError(f"unparsed Liberty text: {text[position:position + 60]!r}")
        if match.group("attr"):
            group.attributes[match.group("attr")] = match.group("value").strip().strip('"')
            position = match.end()
        elif match.group("open") == ";":
            position = match.end()
        else:
            close = group_end(text, match.end())
            if match.group("group") in keep:
                child = Group(match.group("group"), match.group("args"))
                parse_group(child, text, match.end(), close - 1, keep)
                group.groups.append(child)
            position = close


def read_liberty_cells(masters):
    """Cell groups for the named masters, from the TT Liberty files of their flavours."""
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    wanted = {}
    for master in masters:
        match = design_db.FLAVOUR.search(master)
        if not match:
            raise CheckError(f"{master} is not a kit cell")
        wanted.setdefault(FLAVOURS[match.group(1)], set()).add(master)
    cells = {}
    for flavour, names in sorted(wanted.items()):
        for group in LIBRARY_GROUPS:
            paths = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not paths:
                raise CheckError(f"no {group} {flavour} TT Liberty file in {lib_dir}")
            path = paths[-1]
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read().replace("\\\n", " ")
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in names and match.group(1) not in cells:
                    cell = Group("cell", match.group(1))
                    close = group_end(text, match.end())
                    parse_group(cell, text, match.end(), close - 1, {"pin", "ff", "latch", "statetable"})
                    cells[match.group(1)] = cell
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# Boolean functions: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)

TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "!(" or re.match(r"\w", token))

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_term()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise CheckError(f"unparsed Liberty function {text!r}")

    node = or_term()
    if peek() is not None:
        raise CheckError(f"unparsed Liberty function {text!r}")
    return node


def verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        if node[1] not in values:
            raise CheckError(f"function needs {node[1]}")
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


# Cell models and the scan path through each cell

class Cell:
    """A kit cell read from Liberty: its Verilog model and how a scan bit passes it."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.args[0])
            elif direction == "output":
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function is None:
                    raise CheckError(f"{name}: output {pin.args[0]} has no function")
                self.outputs[pin.args[0]] = parse_function(function)
            elif direction != "internal":
                raise CheckError(f"{name}: pin {pin.args[0]} has direction {direction}")
        self.flops = group.find("ff")
        self.latches = group.find("latch")
        self.tables = group.find("statetable")
        self.body = self.state_lines()
        self.scan_input, self.scan_output, self.inverting = self.scan_path()

    def state_lines(self):
        lines = []
        for flop in self.flops:
            unsupported = {"clear", "preset"} & set(flop.attributes)
            if unsupported:
                raise CheckError(f"{self.name}: ff with {', '.join(sorted(unsupported))} is not modelled")
            state, inverse = flop.args
            clock = parse_function(flop.attributes["clocked_on"])
            if clock[0] == "var":
                edge = f"posedge {clock[1]}"
            elif clock[0] == "not" and clock[1][0] == "var":
                edge = f"negedge {clock[1][1]}"
            else:
                raise CheckError(f"{self.name}: clock {flop.attributes['clocked_on']} is not a pin")
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @({edge}) {state} <= {verilog(parse_function(flop.attributes['next_state']))};"]
        for latch in self.latches:
            state, inverse = latch.args
            enable = verilog(parse_function(latch.attributes["enable"]))
            data = verilog(parse_function(latch.attributes["data_in"]))
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always_latch if ({enable}) {state} = {data};"]
        for table in self.tables:
            lines += self.table_lines(table)
        return lines

    def table_lines(self, table):
        inputs = table.args[0].split()
        if len(table.args) != 2 or len(table.args[1].split()) != 1:
            raise CheckError(f"{self.name}: statetable with more than one state")
        state = table.args[1]
        hold = []
        high = []
        for row in table.attributes["table"].split(","):
            fields = [part.split() for part in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
                raise CheckError(f"{self.name}: statetable row {row.strip()!r} is not modelled")
            literals = [name if value == "H" else f"~{name}"
                        for name, value in zip(inputs, fields[0]) if value in "HL"]
            term = "(" + " & ".join(literals) + ")" if literals else "1'b1"
            target = {"N": hold, "H": high, "L": None}.get(fields[2][0], "bad")
            if target == "bad":
                raise CheckError(f"{self.name}: statetable value {fields[2][0]} is not modelled")
            if target is not None:
                target.append(term)
        hold_expression = " | ".join(hold) or "1'b0"
        high_expression = " | ".join(high) or "1'b0"
        return [f"  reg {state};", f"  always_latch if (!({hold_expression})) {state} = {high_expression};"]

    def model(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += self.body
        lines += [f"  assign {pin} = {verilog(node)};" for pin, node in self.outputs.items()]
        lines.append("endmodule")
        return "\n".join(lines)

    def scan_path(self):
        """(input pin, output pin, inverting) of the way a scan bit passes, or Nones."""
        if self.flops:
            if "SI" not in self.inputs or "SE" not in self.inputs or len(self.flops) != 1:
                return None, None, None
            state, inverse = self.flops[0].args
            next_state = parse_function(self.flops[0].attributes["next_state"])
            stored = self.transfer(next_state, "SI", {"SE": 1}, {pin: 0 for pin in self.inputs})
            return ("SI", *self.state_output(state, inverse, stored))
        if self.latches:
            if len(self.latches) != 1:
                return None, None, None
            state, inverse = self.latches[0].args
            data = parse_function(self.latches[0].attributes["data_in"])
            pins = variables(data)
            if len(pins) != 1:
                return None, None, None
            pin = pins.pop()
            return (pin, *self.state_output(state, inverse, self.transfer(data, pin, {}, {})))
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.tables:
            pin = self.inputs[0]
            output, node = next(iter(self.outputs.items()))
            try:
                inverting = self.transfer(node, pin, {}, {})
            except CheckError:
                return None, None, None
            return pin, output, inverting
        return None, None, None

    def transfer(self, node, pin, fixed, others):
        """0 when node follows pin, 1 when it is its complement, for every value of the other inputs."""
        rest = [name for name in variables(node) if name != pin and name not in fixed]
        result = None
        for combination in range(1 << len(rest)):
            values = dict(others, **fixed)
            values.update({name: combination >> bit & 1 for bit, name in enumerate(rest)})
            low = evaluate(node, dict(values, **{pin: 0}))
            high = evaluate(node, dict(values, **{pin: 1}))
            if low == high or (result is not None and result != low):
                raise CheckError(f"{self.name}: {pin} does not pass alone")
            result = low
        if result is None:
            raise CheckError(f"{self.name}: {pin} does not reach the state")
        return result

    def state_output(self, state, inverse, stored):
        for output, node in self.outputs.items():
            if variables(node) <= {state, inverse}:
                values = {state: 0, inverse: 1}
                return output, stored ^ evaluate(node, values)
        raise CheckError(f"{self.name}: no output shows the state")


class PhysicalCell:
    """Tap, filler or decap, which the netlist written from a DEF still lists."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flops = self.latches = self.tables = []
        self.scan_input = self.scan_output = self.inverting = None

    def model(self):
        return f"module {self.name} ();\nendmodule"


class CellLibrary(design_db.Library):
    """Pin directions from Liberty, and from the tile netlist for the tile instances."""

    def __init__(self, cells, blocks):
        self.sizes = {}
        self.directions = {}
        for name, cell in cells.items():
            self.directions[name] = {pin: "INPUT" for pin in cell.inputs}
            self.directions[name].update({pin: "OUTPUT" for pin in cell.outputs})
        for design in blocks:
            self.directions[design.name] = dict(design.ports)


# Chain trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.inverting = 0
        self.latches = 0
        self.path_cells = 0
        self.tiles = []
        self.end = None
        self.error = None


def next_stop(netlist, cells, tile_name, net, inverting=0, depth=0):
    """Scan stops that a net reaches through buffers and inverters, with the inversion on the way."""
    stops = []
    for inst, pin in netlist.loads.get(net, []):
        if inst is None:
            if SCAN_OUT.match(pin):
                stops.append(("port", None, pin, inverting, depth))
            continue
        master = netlist.design.masters[inst]
        if master == tile_name:
            if SCAN_IN.match(pin):
                stops.append(("tile", inst, pin, inverting, depth))
            continue
        cell = cells[master]
        if pin != cell.scan_input:
            continue
        if cell.flops:
            stops.append(("flop", inst, pin, inverting, depth))
        elif cell.latches:
            stops.append(("latch", inst, pin, inverting, depth))
        elif depth < PATH_DEPTH:
            output = netlist.design.pins[inst].get(cell.scan_output)
            if output:
                stops.extend(next_stop(netlist, cells, tile_name, output, inverting ^ cell.inverting, depth + 1))
    return stops


def trace(netlist, cells, port, tile_chains=None, tile_name="sod_tile"):
    chain = Chain(int(SCAN_IN.match(port).group(1)))
    net = netlist.design.port_nets.get(port)
    seen = set()
    while True:
        if net is None:
            chain.error = "has no net"
            return chain
        stops = next_stop(netlist, cells, tile_name, net)
        if not stops:
            chain.error = f"ends on net {net}"
            return chain
        if len(stops) > 1:
            chain.error = f"forks on net {net} into {', '.join(f'{s[1] or s[2]}' for s in stops[:3])}"
            return chain
        kind, inst, pin, inverting, depth = stops[0]
        chain.inverting ^= inverting
        chain.path_cells += depth
        if kind == "port":
            chain.end = pin
            return chain
        if inst in seen:
            chain.error = f"loops back to {inst}"
            return chain
        seen.add(inst)
        if kind == "tile":
            index = SCAN_IN.match(pin).group(1)
            inner = (tile_chains or {}).get(int(index))
            if inner is None or inner.error or inner.end != f"scan_out[{index}]":
                chain.error = f"passes {inst} on tile chain {index}, which does not trace"
                return chain
            chain.tiles.append(inst)
            chain.length += inner.length
            chain.inverting ^= inner.inverting
            chain.latches += inner.latches
            net = netlist.design.pins[inst].get(f"scan_out[{index}]")
            continue
        cell = cells[netlist.design.masters[inst]]
        if kind == "flop":
            chain.flops.append(inst)
            chain.length += 1
        else:
            chain.latches += 1
        chain.inverting ^= cell.inverting
        net = netlist.design.pins[inst].get(cell.scan_output)


def trace_level(netlist, cells, tile_chains=None):
    """Chains by index; prints one line a chain and returns (chains, problems)."""
    design = netlist.design
    ports = sorted((p for p in design.ports if SCAN_IN.match(p)), key=lambda p: int(SCAN_IN.match(p).group(1)))
    if not ports:
        raise CheckError(f"{design.source}: no scan_in ports")
    scan_flops = {inst for inst, master in design.kit_cells().items()
                  if master in cells and cells[master].scan_input == "SI"}
    chains = {}
    owner = {}
    problems = 0
    for port in ports:
        chain = trace(netlist, cells, port, tile_chains)
        notes = []
        if chain.error:
            notes.append(chain.error)
        elif chain.end != f"scan_out[{chain.index}]":
            notes.append(f"leaves at {chain.end}")
        for inst in chain.flops:
            if inst in owner:
                notes.append(f"shares {inst} with chain {owner[inst]}")
            owner.setdefault(inst, chain.index)
        if notes:
            chain.error = "; ".join(notes)
            problems += 1
        tiles = f", {len(chain.tiles)} tiles" if chain.tiles else ""
        polarity = "inverted" if chain.inverting else "true"
        print(f"  {design.name} trace {chain.index:>2}: {chain.length} flops{tiles}, {chain.latches} lock-up "
              f"latches, {chain.path_cells} buffers and inverters, {polarity} at {chain.end or '-'}  "
              + (f"FAIL ({chain.error})" if chain.error else "pass"))
        chains[chain.index] = chain
    missing = sorted(scan_flops - set(owner))
    if missing:
        problems += 1
        print(f"  {design.name} trace: {len(missing)} of {len(scan_flops)} scan flops on no chain, "
              f"such as {missing[0]}  FAIL")
    else:
        print(f"  {design.name} trace: {len(scan_flops)} scan flops, every one on a chain  pass")
    return chains, problems


# Commands

def load(paths):
    designs = [design_db.read_design(path) for path in paths]
    masters = set()
    physical = set()
    for design in designs:
        for inst, master in design.masters.items():
            if design_db.PHYSICAL.match(master):
                if design.pins.get(inst):
                    raise CheckError(f"{design.source}: physical cell {inst} has connections")
                physical.add(master)
            elif design_db.FLAVOUR.search(master):
                masters.add(master)
        unknown = {m for m in design.masters.values() if not design_db.FLAVOUR.search(m)} - {d.name for d in designs}
        if unknown:
            raise CheckError(f"{design.source}: no model for {', '.join(sorted(unknown))}")
    cells = {name: Cell(name, group) for name, group in read_liberty_cells(masters).items()}
    cells.update({name: PhysicalCell(name) for name in physical})
    library = CellLibrary(cells, designs)
    return designs, cells, library


def prepare(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    simulated = [args.tile] + ([args.array] if args.array else [])
    expected = [args.expect_tile or args.tile] + ([args.expect_array or args.array] if args.array else [])
    designs, cells, library = load(list(dict.fromkeys(simulated + expected)))
    by_path = dict(zip(list(dict.fromkeys(simulated + expected)), designs))

    (folder / "cells.v").write_text("// Kit cell models from the Liberty functions\n\n"
                                    + "\n\n".join(cells[name].model() for name in sorted(cells)) + "\n")

    tile = by_path[expected[0]]
    if tile.name != "sod_tile":
        raise CheckError(f"{tile.source}: module {tile.name}, not sod_tile")
    chains, problems = trace_level(design_db.Netlist(tile, library), cells)
    if args.array:
        top = by_path[expected[1]]
        if top.name != "sod_array":
            raise CheckError(f"{top.source}: module {top.name}, not sod_array")
        chains, more = trace_level(design_db.Netlist(top, library), cells, chains)
        problems += more
        for chain in chains.values():
            row = [f"u_tile[{k}]" for k in range(design_db.TILES)]
            if chain.tiles and chain.tiles != row:
                print(f"  sod_array trace {chain.index:>2}: passes the tiles out of order  FAIL")
                problems += 1

    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise CheckError("scan_in indices are not contiguous")
    lengths = [-1 if chains[i].error else chains[i].length for i in range(count)]
    lines = [f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {max(max(lengths), 1)};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
             f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chains[i].inverting) for i in range(count))}}};"]
    (folder / "chains.svh").write_text("\n".join(lines) + "\n")
    (folder / "files.f").write_text("\n".join([str(folder / "cells.v"), *map(str, dict.fromkeys(simulated))]) + "\n")
    return 3 if problems else 0


def instance_statement(text, inst):
    """Span of the instance statement that places inst."""
    name = "\\" + inst + " " if re.search(r"[^\w]", inst) else inst
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise CheckError(f"no instance {inst} in the netlist")
    return match.start(), text.index(";", match.end())


def set_pin(text, inst, pin, value):
    start, end = instance_statement(text, inst)
    statement = text[start:end]
    changed, count = re.subn(r"(\.\s*" + pin + r"\s*\()((?:[^()\\]|\\\S+\s)*)(\))",
                             lambda m: m.group(1) + value + m.group(3), statement)
    if count != 1:
        raise CheckError(f"{inst} has no pin {pin}")
    return text[:start] + changed + text[end:]


def pin_expression(text, inst, pin):
    start, end = instance_statement(text, inst)
    match = re.search(r"\.\s*" + pin + r"\s*\(((?:[^()\\]|\\\S+\s)*)\)", text[start:end])
    if not match:
        raise CheckError(f"{inst} has no pin {pin}")
    return match.group(1)


def break_tile(args):
    """Copy of the tile netlist with a swap in one chain, a cut in another and one flop out of scan."""
    designs, cells, library = load([args.tile])
    chains, problems = trace_level(design_db.Netlist(designs[0], library), cells)
    if problems:
        raise CheckError("the tile netlist to break does not trace")
    text = Path(args.tile).read_text()
    swap = chains[args.swap].flops
    first, second = swap[len(swap) // 3], swap[2 * len(swap) // 3]
    first_net, second_net = pin_expression(text, first, "SI"), pin_expression(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    cut = chains[args.cut].flops[len(chains[args.cut].flops) // 2]
    text = set_pin(text, cut, "SI", "1'b0")
    held = chains[args.hold].flops[len(chains[args.hold].flops) // 4]
    text = set_pin(text, held, "SE", "1'b0")
    Path(args.output).write_text(text)
    print(f"  chain {args.swap}: SI of {first} and {second} swapped")
    print(f"  chain {args.cut}: SI of {cut} tied low")
    print(f"  chain {args.hold}: SE of {held} tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="cell models, chain table and file list")
    setup.add_argument("--folder", required=True)
    setup.add_argument("--tile", required=True, help="tile netlist to simulate")
    setup.add_argument("--array", help="top netlist to simulate")
    setup.add_argument("--expect-tile", help="tile netlist to trace, by default the simulated one")
    setup.add_argument("--expect-array", help="top netlist to trace, by default the simulated one")
    damage = commands.add_parser("break", help="tile netlist with broken chains")
    damage.add_argument("--tile", required=True)
    damage.add_argument("--output", required=True)
    damage.add_argument("--swap", type=int, default=3)
    damage.add_argument("--cut", type=int, default=5)
    damage.add_argument("--hold", type=int, default=11)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else break_tile(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
