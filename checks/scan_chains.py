#!/usr/bin/env python3
"""Scan chains of the tile and the top, traced from scan_in to scan_out, and their flop counts."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import design_db
from design_db import CheckError, TILES

MAX_FLOPS = 10000
BUFFER_DEPTH = 64
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FIRST_STAGE = re.compile(r"stage1_q")


def is_scan_flop(master):
    return re.match(r"^SDF[HL]x", master) is not None


def is_latch(master):
    return re.match(r"^(DLL|DHL)x", master) is not None


class Tracer:
    def __init__(self, netlist, tile_chains=None):
        self.netlist = netlist
        self.masters = netlist.design.masters
        self.tile_chains = tile_chains or {}

    def endpoints(self, net, depth=0):
        """Scan inputs that a net reaches through buffers and inverters."""
        found = []
        for inst, pin in self.netlist.loads.get(net, []):
            if inst is None:
                if SCAN_OUT.match(pin):
                    found.append(("port", None, pin))
                continue
            master = self.masters[inst]
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", inst, pin))
            elif is_latch(master) and pin == "D":
                found.append(("latch", inst, pin))
            elif master == "sod_tile" and SCAN_IN.match(pin):
                found.append(("tile", inst, pin))
            elif (design_db.is_buffer(master) or design_db.is_inverter(master)) and depth < BUFFER_DEPTH:
                for output in self.netlist.output_pins(inst).values():
                    found.extend(self.endpoints(output, depth + 1))
        return found

    def trace(self, port):
        """Walks one chain; returns its record, with 'error' set where it breaks."""
        chain = {"name": port, "flops": 0, "own_flops": [], "latches": 0, "tiles": [],
                 "last_flop": None, "end": None, "error": None}
        net = self.netlist.design.port_nets.get(port)
        seen = set()
        while net is not None:
            endpoints = self.endpoints(net)
            if not endpoints:
                chain["error"] = f"ends on net {net}, which feeds no scan input or scan_out"
                return chain
            if len(endpoints) > 1:
                names = ", ".join(f"{inst or 'port'} {pin}" for _, inst, pin in endpoints[:4])
                chain["error"] = f"forks on net {net} into {names}"
                return chain
            kind, inst, pin = endpoints[0]
            if kind == "port":
                chain["end"] = pin
                return chain
            if inst in seen:
                chain["error"] = f"loops back to {inst}"
                return chain
            seen.add(inst)
            outputs = self.netlist.output_pins(inst)
            if kind == "flop":
                chain["flops"] += 1
                chain["own_flops"].append(inst)
                chain["last_flop"] = inst
                net = outputs.get("QN", outputs.get("Q"))
            elif kind == "latch":
                chain["latches"] += 1
                net = outputs.get("Q")
            else:
                index = SCAN_IN.match(pin).group(1)
                inner = self.tile_chains.get(f"scan_in[{index}]")
                if inner is None or inner["error"] or inner["end"] != f"scan_out[{index}]":
                    chain["error"] = f"passes {inst} on tile chain {index}, which the tile check did not trace through"
                    return chain
                chain["tiles"].append(inst)
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                if inner["last_flop"]:
                    chain["last_flop"] = f"{inst}/{inner['last_flop']}"
                net = self.netlist.design.pins[inst].get(f"scan_out[{index}]")
            if net is None:
                chain["error"] = f"{inst} has no scan output net"
                return chain
        chain["error"] = "scan_in port has no net"
        return chain


def tied_scan_inputs(netlist, flops):
    tied = []
    for inst in flops:
        net = netlist.design.pins[inst].get("SI")
        driver = netlist.driver(net) if net else None
        if driver is None or (driver[0] is not None and netlist.design.masters[driver[0]].startswith("TIE")) \
                or net.startswith("<const"):
            tied.append(inst)
    return tied


def check_level(path, tile_chains, tile_abstract, max_flops):
    design = design_db.read_design(path)
    netlist = design_db.Netlist(design, design_db.level_library(design, tile_abstract))
    flops = {inst for inst, master in design.kit_cells().items() if design_db.is_flop(master)}
    scan_flops = {inst for inst in flops if is_scan_flop(design.masters[inst])}
    ports = sorted((p for p in design.ports if SCAN_IN.match(p)), key=lambda p: int(SCAN_IN.match(p).group(1)))
    if not ports:
        raise CheckError(f"{path}: no scan_in ports")
    if not flops:
        raise CheckError(f"{path}: no flops")
    print(f"{design.name}: {len(flops)} flops, {len(scan_flops)} scan flops, {len(ports)} chains ({path})")

    passed = True
    tracer = Tracer(netlist, tile_chains)
    chains = {}
    owner = {}
    for port in ports:
        chain = tracer.trace(port)
        chains[port] = chain
        index = SCAN_IN.match(port).group(1)
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["end"] != f"scan_out[{index}]":
            problems.append(f"leaves at {chain['end']}")
        if chain["flops"] == 0:
            problems.append("holds no flop")
        if chain["flops"] > max_flops:
            problems.append(f"over {max_flops} flops")
        if chain["last_flop"] and FIRST_STAGE.search(chain["last_flop"]):
            problems.append(f"ends on the synchronizer first stage {chain['last_flop']}")
        for inst in chain["own_flops"]:
            if inst in owner:
                problems.append(f"{inst} is also on {owner[inst]}")
            owner.setdefault(inst, port)
        verdict = "FAIL" if problems else "pass"
        passed &= not problems
        tiles = f", through {len(chain['tiles'])} tiles" if chain["tiles"] else ""
        print(f"  {design.name} chain {index:>2}: {chain['flops']:>6} flops{tiles}, {chain['latches']} lock-up latches, "
              f"to {chain['end'] or '-'}, last flop {chain['last_flop'] or '-'}  limit {max_flops}  {verdict}"
              + (f"  ({'; '.join(problems)})" if problems else ""))

    tied = tied_scan_inputs(netlist, scan_flops)
    if tied:
        passed = False
        print(f"  {design.name}: chains not stitched: {len(tied)} of {len(scan_flops)} scan flops have SI tied "
              f"off or undriven, such as {sorted(tied)[0]}  FAIL")
    plain = sorted(flops - scan_flops)
    if plain:
        passed = False
        print(f"  {design.name}: {len(plain)} flops are no scan flops, such as {plain[0]}  FAIL")
    missing = sorted(scan_flops - set(owner) - set(tied))
    if missing:
        passed = False
        print(f"  {design.name}: {len(missing)} scan flops are on no traced chain, such as {missing[0]}  FAIL")
    on_chains = len(set(owner))
    print(f"  {design.name}: {on_chains} of {len(flops)} flops on exactly one chain  "
          + ("pass" if on_chains == len(flops) else "FAIL"))
    return passed, chains


def check(tile_path, array_path, tile_abstract, max_flops):
    tile_passed, tile_chains = check_level(tile_path, None, tile_abstract, max_flops)
    array_passed, array_chains = check_level(array_path, tile_chains, tile_abstract, max_flops)
    # A chain that enters the row must pass every tile from west to east
    row = [f"u_tile[{k}]" for k in range(TILES)]
    for port, chain in array_chains.items():
        index = int(SCAN_IN.match(port).group(1))
        if chain["tiles"] and chain["tiles"] != row:
            print(f"  sod_array chain {index:>2}: passes {len(chain['tiles'])} tiles out of order or not all of "
                  f"the {TILES}  FAIL")
            array_passed = False
    if not any(chain["tiles"] for chain in array_chains.values()):
        print("  sod_array: no chain passes the tiles  FAIL")
        array_passed = False
    return tile_passed and array_passed


# Self-test
# A tile of two chains, and a top that joins 16 of them and adds one chain.

def tile_example(folder, name, chain_flops, tied=0):
    cells = {}
    nets = {}
    ports = {}
    for index, members in enumerate(chain_flops):
        ports[f"scan_in[{index}]"] = "INPUT"
        ports[f"scan_out[{index}]"] = "OUTPUT"
        cells[f"u_lockup_{index}"] = "DLLx1_ASAP7_75t_L"
        cells[f"u_scan_buffer_{index}"] = "BUFx2_ASAP7_75t_L"
        nets[f"scan_in[{index}]"] = [("PIN", f"scan_in[{index}]"), (f"u_scan_buffer_{index}", "A")]
        previous = (f"u_scan_buffer_{index}", "Y")
        for position, flop in enumerate(members):
            cells[flop] = "SDFHx1_ASAP7_75t_L"
            nets[f"chain{index}_link_{position}"] = [previous, (flop, "SI")]
            previous = (flop, "QN")
        nets[f"chain{index}_link_{len(members)}"] = [previous, (f"u_lockup_{index}", "D")]
        nets[f"scan_out[{index}]"] = [(f"u_lockup_{index}", "Q"), ("PIN", f"scan_out[{index}]")]
    if tied:
        cells["scan_tie_0"] = "TIELOx1_ASAP7_75t_L"
        nets["scan_tie_net_0"] = [("scan_tie_0", "L")]
        for position in range(tied):
            cells[f"u_left_q_{position}"] = "SDFHx1_ASAP7_75t_L"
            nets["scan_tie_net_0"].append((f"u_left_q_{position}", "SI"))
    path = folder / f"{name}.def"
    design_db.write_def(path, "sod_tile", cells, nets, ports)
    return path


def array_example(folder, chains):
    cells = {f"u_tile[{k}]": "sod_tile" for k in range(TILES)}
    nets = {}
    ports = {}
    for index in range(chains):
        ports[f"scan_in[{index}]"] = "INPUT"
        ports[f"scan_out[{index}]"] = "OUTPUT"
        nets[f"scan_in[{index}]"] = [("PIN", f"scan_in[{index}]"), ("u_tile[0]", f"scan_in[{index}]")]
        for k in range(TILES - 1):
            nets[f"tile_scan_{k}_{index}"] = [(f"u_tile[{k}]", f"scan_out[{index}]"),
                                              (f"u_tile[{k + 1}]", f"scan_in[{index}]")]
        nets[f"scan_out[{index}]"] = [(f"u_tile[{TILES - 1}]", f"scan_out[{index}]"), ("PIN", f"scan_out[{index}]")]
    top = chains
    ports[f"scan_in[{top}]"] = "INPUT"
    ports[f"scan_out[{top}]"] = "OUTPUT"
    cells.update({"u_port_q_0": "SDFHx1_ASAP7_75t_L", "u_port_q_1": "SDFHx1_ASAP7_75t_L",
                  "u_top_lockup": "DLLx1_ASAP7_75t_L"})
    nets[f"scan_in[{top}]"] = [("PIN", f"scan_in[{top}]"), ("u_port_q_0", "SI")]
    nets["top_link_0"] = [("u_port_q_0", "QN"), ("u_port_q_1", "SI")]
    nets["top_link_1"] = [("u_port_q_1", "QN"), ("u_top_lockup", "D")]
    nets[f"scan_out[{top}]"] = [("u_top_lockup", "Q"), ("PIN", f"scan_out[{top}]")]
    path = folder / "array.def"
    design_db.write_def(path, "sod_array", cells, nets, ports)
    abstract = folder / "sod_tile.lef"
    pins = {f"scan_in[{index}]": "INPUT" for index in range(chains)}
    pins.update({f"scan_out[{index}]": "OUTPUT" for index in range(chains)})
    design_db.write_tile_lef(abstract, pins)
    return path, abstract


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        array, abstract = array_example(folder, 2)
        good = tile_example(folder, "good", [["u_a_q_0", "u_a_q_1", "u_a_q_2"],
                                             ["u_sync.stage1_q", "u_sync.stage2_q"]])
        first_stage = tile_example(folder, "first_stage", [["u_a_q_0", "u_a_q_1"],
                                                           ["u_sync.stage2_q", "u_sync.stage1_q"]])
        unstitched = tile_example(folder, "unstitched", [[], []], tied=5)
        left_over = tile_example(folder, "left_over", [["u_a_q_0"], ["u_b_q_0"]], tied=1)
        common = ["--array", array, "--tile-lef", abstract]
        script = Path(__file__)
        return design_db.run_cases(script, [
            ("stitched tile, 16 tiles in the top", ["--tile", good, *common], 0),
            ("chain ends on stage1_q", ["--tile", first_stage, *common], 1),
            ("SI tied low everywhere", ["--tile", unstitched, *common], 1),
            ("one flop left on a tie cell", ["--tile", left_over, *common], 1),
            ("array chain over 40 flops", ["--tile", good, *common, "--max-flops", 40], 1),
            ("missing tile DEF", ["--tile", folder / "none.def", *common], 1),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default=design_db.default_input("sod_tile"), help="tile DEF or netlist")
    parser.add_argument("--array", default=design_db.default_input("sod_array"), help="top DEF or netlist")
    parser.add_argument("--tile-lef", default=design_db.tile_lef(), help="tile abstract for the top")
    parser.add_argument("--max-flops", type=int, default=MAX_FLOPS, help="flops a chain may hold")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        passed = check(Path(args.tile), Path(args.array), Path(args.tile_lef), args.max_flops)
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL, cannot run: {error}")
        return 1
    print("scan_chains: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
