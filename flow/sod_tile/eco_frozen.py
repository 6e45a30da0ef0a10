#!/usr/bin/env python3
"""Frozen table of the tile's ECO: what the change may touch in the released layout."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import design_db  # noqa: E402
from design_db import CheckError  # noqa: E402

HEADER = "# Written by flow/sod_tile/eco_frozen.py from the released tile netlist; do not edit"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")


def dead_cells(netlist, changed):
    """Cells left without a load once the changed registers' D pins are cut off."""
    design = netlist.design
    cut = {(inst, "D") for inst in changed}
    loads = {net: {(inst, pin) for inst, pin in members} - cut for net, members in netlist.loads.items()}
    dead = set()
    work = [design.pins[inst]["D"] for inst in changed]
    while work:
        net = work.pop()
        if loads.get(net) or net in design.ports:
            continue
        driver = netlist.driver(net)
        if driver is None or driver[0] is None or driver[0] in dead:
            continue
        inst = driver[0]
        if SEQUENTIAL.match(design.masters[inst]):
            continue
        if any(loads.get(other) for other in netlist.output_pins(inst).values()):
            continue
        dead.add(inst)
        for pin, source in netlist.input_pins(inst).items():
            loads.get(source, set()).discard((inst, pin))
            work.append(source)
    return dead


def write_frozen(path, start, registers, removed):
    names = [registers] + sorted(removed)
    lines = [HEADER, "", "[frozen]", f'start = "{start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]',
             "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]",
              'reason = "the LLR pair registers of the reorder buffer take new cones from the LLR units, '
              'and the gates of their old cones are removed"', ""]
    Path(path).write_text("\n".join(lines))


def run(netlist_path, changed_path, start, registers, frozen_path):
    design = design_db.read_design(netlist_path)
    netlist = design_db.Netlist(design, design_db.level_library(design))
    changed = [line.strip() for line in Path(changed_path).read_text().splitlines() if line.strip()]
    if not changed:
        raise CheckError(f"{changed_path} lists no register")
    for inst in changed:
        if inst not in design.masters or "D" not in design.pins.get(inst, {}):
            raise CheckError(f"{inst} is no register of {netlist_path}")
    removed = dead_cells(netlist, changed)
    if not removed:
        raise CheckError("the change removes no cell")
    write_frozen(frozen_path, start, registers, removed)
    print(f"changed registers: {len(changed)}")
    print(f"cells removed: {len(removed)}")


SELF_TEST = """module sod_tile (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  DFFHQNx1_ASAP7_75t_L \\first_q$_DFF_P_  (.QN(n1), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L \\second_q$_DFF_P_  (.QN(n2), .CLK(clk), .D(b));
  DFFHQNx1_ASAP7_75t_L \\out_q$_DFF_P_  (.QN(y), .CLK(clk), .D(n4));
  AND2x2_ASAP7_75t_L _9_ (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L hold1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L _8_ (.A(n1), .Y(z));
endmodule
"""


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        netlist = folder / "final.v"
        netlist.write_text(SELF_TEST)
        changed = folder / "changed.txt"
        frozen = folder / "frozen.toml"
        changed.write_text("out_q$_DFF_P_\n")
        run(netlist, changed, "start.def", "out_q*", frozen)
        text = frozen.read_text()
        if '"_9_",' not in text or '"hold1",' not in text or '"_8_"' in text or "second_q" in text:
            print("self-test: wrong cells removed")
            failures += 1
        for label, content in (("no register", ""), ("unknown register", "lost_q\n"), ("nothing dead", "first_q$_DFF_P_\n")):
            changed.write_text(content)
            try:
                run(netlist, changed, "start.def", "x*", frozen)
                print(f"self-test: {label} passed")
                failures += 1
            except CheckError as error:
                print(f"self-test: {label} fails as it must: {error}")
    print("eco_frozen self-test: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="released routed netlist of the tile")
    parser.add_argument("--changed", help="registers that change their next state, one a line")
    parser.add_argument("--start", help="released layout that sign-off compares with")
    parser.add_argument("--registers", help="sign-off name pattern of the changed registers")
    parser.add_argument("--frozen", help="TOML file to write")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not all((args.netlist, args.changed, args.start, args.registers, args.frozen)):
        parser.error("--netlist, --changed, --start, --registers and --frozen are needed")
    try:
        run(args.netlist, args.changed, args.start, args.registers, args.frozen)
    except CheckError as error:
        print(f"eco_frozen: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
