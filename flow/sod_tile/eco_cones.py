#!/usr/bin/env python3
"""New fan-in cones of the changed registers, as a patch for the layout database."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import design_db  # noqa: E402
from design_db import CheckError  # noqa: E402

def load(path):
    design = design_db.read_design(path)
    return design_db.Netlist(design, design_db.level_library(design))


class Cones:
    """Fan-in of nets up to the registers and ports that bound them."""

    def __init__(self, netlist):
        self.netlist = netlist

    def leaf(self, net):
        driver = self.netlist.driver(net)
        if driver is None:
            return ("port", net) if net in self.netlist.design.ports else ("undriven", net)
        inst, pin = driver
        if inst is None:
            return ("port", pin)
        if design_db.is_flop(self.netlist.design.masters[inst]):
            return ("flop", inst, pin)
        return None

    def gates(self, nets):
        """Gates in the fan-in of the nets, up to registers and ports."""
        found = {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            inst, _ = self.netlist.driver(net)
            found[inst] = self.netlist.design.masters[inst]
            stack.extend(self.netlist.input_pins(inst).values())
        return found


def register_inputs(netlist):
    registers = {}
    for inst, master in netlist.design.masters.items():
        if design_db.is_flop(master):
            for pin, net in netlist.input_pins(inst).items():
                if pin == "D":
                    registers[inst] = net
    return registers


def read_changed(path, netlists):
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        raise CheckError(f"{path} lists no register")
    for netlist in netlists:
        registers = register_inputs(netlist)
        missing = [name for name in lines if name not in registers]
        if missing:
            raise CheckError(f"{missing[0]} is no register of {netlist.design.source}")
    return lines


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise CheckError(f"name not fit for a Tcl list: {text}")
    return "{" + text + "}"


def write_patch(path, changed, patched_cones, prefix):
    netlist = patched_cones.netlist
    registers = register_inputs(netlist)
    cells = patched_cones.gates([registers[inst] for inst in changed])

    def cell_name(inst):
        return prefix + inst.strip("_")

    def net_handle(net):
        leaf = patched_cones.leaf(net)
        if leaf is None:
            return ["new", prefix + "net_" + net.strip("_")]
        if leaf[0] == "flop":
            return ["pin", leaf[1], leaf[2]]
        if leaf[0] == "port":
            return ["port", leaf[1]]
        raise CheckError(f"cone input {net} is undriven")

    lines = ["# Written by flow/sod_tile/eco_cones.py", ""]
    lines.append("set eco_cells {")
    for inst in sorted(cells):
        lines.append(f"  {{{tcl_word(cell_name(inst))} {cells[inst]}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for inst in sorted(cells):
        for pin, net in sorted(netlist.design.pins[inst].items()):
            handle = " ".join(tcl_word(word) for word in net_handle(net))
            lines.append(f"  {{{tcl_word(cell_name(inst))} {pin} {{{handle}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for inst in changed:
        handle = " ".join(tcl_word(word) for word in net_handle(registers[inst]))
        lines.append(f"  {{{tcl_word(inst)} D {{{handle}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    return cells


def run(released_path, patched_path, changed_path, tcl_path, prefix, limit):
    released = load(released_path)
    patched = load(patched_path)
    changed = read_changed(changed_path, (released, patched))
    outside = [inst for inst in changed if not re.fullmatch(limit, inst)]
    if outside:
        raise CheckError(f"{len(outside)} changed registers outside {limit}, for example {outside[0]}")
    write_patch(tcl_path, changed, Cones(patched), prefix)
    print(f"changed registers: {len(changed)}")
    for label, netlist in (("released", released), ("patched", patched)):
        inputs = register_inputs(netlist)
        cells = Cones(netlist).gates([inputs[inst] for inst in changed])
        nets = {inputs[inst] for inst in changed}
        for inst in cells:
            nets |= set(netlist.design.pins[inst].values())
        print(f"{label} cone: {len(cells)} cells, {len(nets)} nets")
    print(f"patch: {tcl_path}")


# Self-test on two small netlists
SELF_TEST = """module sod_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  DFFHQNx1_ASAP7_75t_L \\first_q$_DFF_P_  (.QN(n1), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L \\second_q$_DFF_P_  (.QN(n2), .CLK(clk), .D(b));
  GATE \\out_q$_DFF_P_  (.QN(y), .CLK(clk), .D(n3));
  DFFHQNx1_ASAP7_75t_L \\keep_q$_DFF_P_  (.QN(n5), .CLK(clk), .D(n4));
  INVx1_ASAP7_75t_L _7_ (.A(n1), .Y(n4));
endmodule
"""


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        released = folder / "released.v"
        released.write_text(SELF_TEST.replace("GATE", "DFFHQNx1_ASAP7_75t_L").replace(
            "endmodule", "  AND2x2_ASAP7_75t_L _9_ (.A(n1), .B(n2), .Y(n3));\nendmodule"))
        patched = folder / "patched.v"
        patched.write_text(SELF_TEST.replace("GATE", "DFFHQNx1_ASAP7_75t_L").replace(
            "endmodule", "  OR2x2_ASAP7_75t_SL _9_ (.A(n1), .B(n2), .Y(n3));\nendmodule"))
        good = folder / "good.txt"
        good.write_text("out_q$_DFF_P_\n")
        cases = {"empty list": ("", r"out_q.*"), "unknown register": ("lost_q$_DFF_P_\n", r".*"),
                 "outside limit": ("out_q$_DFF_P_\n", r"keep.*")}
        tcl = folder / "patch.tcl"
        for label, (text, limit) in cases.items():
            bad = folder / "bad.txt"
            bad.write_text(text)
            try:
                run(released, patched, bad, tcl, "eco_", limit)
                print(f"self-test: {label} passed")
                failures += 1
            except CheckError as error:
                print(f"self-test: {label} fails as it must: {error}")
        run(released, patched, good, tcl, "eco_", r"out_q.*")
        text = tcl.read_text()
        if "{eco_9} OR2x2_ASAP7_75t_SL" not in text or "{{pin} {first_q$_DFF_P_} {QN}}" not in text:
            print("self-test: patch lacks the new gate or its input")
            failures += 1
    print("eco_cones self-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", help="registers that change their next state, one a line")
    parser.add_argument("--tcl", help="patch for the layout database")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--registers", default=r".*", help="pattern every changed register must match")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.released and args.patched and args.changed and args.tcl):
        parser.error("--released, --patched, --changed and --tcl are needed")
    try:
        run(args.released, args.patched, args.changed, args.tcl, args.prefix, args.registers)
    except CheckError as error:
        print(f"eco_cones: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
