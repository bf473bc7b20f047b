#!/usr/bin/env python3
"""The cells that the FILLSTAT ECO adds, as a table for eco/fill_stat/eco_fill_stat.tcl.

The new registers and their fan-in cones come from the patched synthesis (files.synth of the ECO), down
to registers and ports that 1.1 already has. The read path comes from the synthesis of
eco/fill_stat/read_patch.v. Each line of the table is one of

    cell INSTANCE MASTER
    pin INSTANCE PIN new NET         a net of the added logic
    pin INSTANCE PIN qn FLOP         the QN net of a register that 1.1 has
    pin INSTANCE PIN port PORT       the net of a top-level port
    pin INSTANCE PIN clock -         the clock, from the nearest leaf of the register tree
    pin INSTANCE PIN read BIT        the read multiplexer's output that feeds hold register bit BIT
    pin INSTANCE PIN hold BIT        the D input of hold register bit BIT
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    return cells


def registers(cells):
    return {name for name, (master, _) in cells.items() if master.startswith(("DFF", "SDF"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the patched synthesis")
    parser.add_argument("--base", required=True, help="the 1.1 synthesis")
    parser.add_argument("--read-patch", required=True, help="the synthesized read path")
    parser.add_argument("--new", action="append", required=True,
                        help="name prefix of the registers that the change adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    old_registers = registers(read_netlist(args.base))
    extra = registers(synth) - old_registers
    new_registers = sorted(name for name in extra if name.startswith(tuple(args.new)))
    # Synthesis merges equal registers (bits of divisor_half and divisor_half_triple in the lanes) and keeps
    # either name, so a few 1.1 registers come back under their twin's name. The ECO keeps the 1.1 cells and
    # names; equiv matches merged registers by function.
    missing = sorted(old_registers - registers(synth))
    renamed = sorted(extra - set(new_registers))
    module = lambda name: name.rsplit(".", 1)[0]
    if len(renamed) != len(missing) or {module(name) for name in renamed} != {module(name) for name in missing}:
        sys.exit(f"added_logic: {len(renamed)} registers of the patched synthesis are neither new nor in 1.1, "
                 f"against {len(missing)} of 1.1 missing from it")

    driver = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    # fan-in cones of the new registers, down to registers and ports
    cone = []
    leaves = {}
    seen = set()
    stack = [synth[name][1]["D"] for name in new_registers]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
                sys.exit(f"added_logic: net {net} of a new cone has no driver and is not a port")
            leaves[net] = ("port", net)
            continue
        name, pin = driver[net]
        master = synth[name][0]
        if master.startswith(("DFF", "SDF")):
            if name not in new_registers:
                if pin != "QN":
                    sys.exit(f"added_logic: {name} reaches a cone from pin {pin}")
                if name not in old_registers:
                    sys.exit(f"added_logic: {name}, read by a new cone, is not a register of 1.1")
                leaves[net] = ("qn", name)
            continue
        cone.append(name)
        stack.extend(net for pin, net in synth[name][1].items() if pin not in OUTPUT_PINS)

    lines = []
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f"fill_stat_net_{len(net_names)}"
        return net_names[key]

    def reference(net):
        if net in leaves:
            return " ".join(leaves[net])
        return "new " + new_net(("synth", net))

    for name in new_registers:
        master, pins = synth[name]
        lines.append(f"cell {name} {master}")
        for pin, net in sorted(pins.items()):
            kind = "clock -" if pin == "CLK" else reference(net)
            lines.append(f"pin {name} {pin} {kind}")
    for name in sorted(cone):
        master, pins = synth[name]
        instance = f"fill_stat_cone{name}"
        lines.append(f"cell {instance} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {instance} {pin} {reference(net)}")

    # read path: address and FILLSTAT from their registers, the 1.1 read value in, the patched one out
    by_bit = {}
    for name in new_registers:
        match = re.fullmatch(r"u_fill_stat\.fill_stat\[(\d+)\]\$.*", name)
        if match:
            by_bit[int(match.group(1))] = name
    address = {}
    for name in old_registers:
        match = re.fullmatch(r"u_reg_port\.xfer_addr\[(\d+)\]\$.*", name)
        if match:
            address[int(match.group(1))] = name
    if sorted(by_bit) != list(range(11)) or sorted(address) != list(range(8)):
        sys.exit("added_logic: FILLSTAT or the register address is not found by name")

    def read_reference(net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if not match:
            return "new " + new_net(("read", net))
        port, bit = match.group(1), int(match.group(2))
        if port == "address_n":
            return f"qn {address[bit]}"
        if port == "fill_stat_n":
            return f"qn {by_bit[bit]}"
        if port == "read_value":
            return f"read {bit}"
        if port == "read_value_patched":
            return f"hold {bit}"
        return "new " + new_net(("read", net))

    patch = read_netlist(args.read_patch)
    for name in sorted(patch):
        master, pins = patch[name]
        instance = f"fill_stat_read{name}"
        lines.append(f"cell {instance} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {instance} {pin} {read_reference(net)}")

    with open(args.out, "w") as table:
        table.write(f"# written by eco/fill_stat/added_logic.py from {args.synth} and {args.read_patch}\n")
        table.write("\n".join(lines) + "\n")
    cells = sum(line.startswith("cell ") for line in lines)
    print(f"added_logic: {len(new_registers)} registers, {len(cone)} cone cells, {len(patch)} read path cells, "
          f"{cells} cells in all, {len(net_names)} new nets, sources: "
          + ", ".join(sorted({f'{kind} {name}' for kind, name in leaves.values()})))
    if missing:
        print(f"added_logic: {len(missing)} registers of 1.1 are named after a merged twin in the patched "
              f"synthesis, such as {missing[0]}")


if __name__ == "__main__":
    main()
