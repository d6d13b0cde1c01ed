#!/usr/bin/env python3
"""Equivalence reference of an ECO: the frozen synthesis with the changed registers' cones of the new one."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ ?|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            name = plain(name)
            self.cells[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))

    @staticmethod
    def boundary(master):
        return master.startswith(("DFF", "SDF", "ICG", "fakeram", "DLL", "DHL"))


def cone(netlist, net, cells, nets):
    """Combinational cells behind net, up to registers, clock gates, memories, ports and constants."""
    if net in nets:
        return
    nets.add(net)
    if net not in netlist.driver:
        return
    name, _ = netlist.driver[net]
    master, pins, _ = netlist.cells[name]
    if netlist.boundary(master) or name in cells:
        return
    cells.add(name)
    for pin, input_net in pins.items():
        if not netlist.is_output(master, pin):
            cone(netlist, input_net, cells, nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True)
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    new = Netlist(args.new)
    args.registers = [plain(register) for register in args.registers]

    # Cones of the changed registers' D pins in the new synthesis
    cells = set()
    nets = set()
    for register in args.registers:
        if register not in new.cells:
            sys.exit(f"eco-reference: {register} is not in {args.new}")
        cone(new, new.cells[register][1]["D"], cells, nets)

    for name in cells:
        master, pins, _ = new.cells[name]
        nets |= {net for pin, net in pins.items() if new.is_output(master, pin)}

    # Nets inside the cones get names of their own. A net from a register, clock gate, memory or port
    # keeps the frozen netlist's name for the same pin, and one from a new register is that register's.
    added = [register for register in args.registers if register not in frozen.cells]
    renamed = {}
    clocks = {new.cells[register][1]["CLK"] for register in args.registers}
    for net in nets | clocks:
        if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", net) or net not in new.driver:
            renamed[net] = net
            continue
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if name in cells:
            renamed[net] = escaped("eco_reference." + plain(net))
        elif name in added:
            renamed[net] = escaped(f"eco_reference.{name}.{pin}")
        elif name in frozen.cells and frozen.cells[name][0] == master:
            renamed[net] = frozen.cells[name][1][pin]
        else:
            sys.exit(f"eco-reference: {net} comes from {name}, which the frozen netlist lacks")

    # New cells and registers, and the changed registers' D pins
    lines = [f"  wire {net};" for net in sorted(set(renamed.values())) if net.startswith("\\eco_reference.")]
    for name in sorted(cells):
        master, pins, _ = new.cells[name]
        connections = ",\n".join(f"    .{pin}({renamed[net]})" for pin, net in pins.items())
        lines.append(f"  {master} {escaped('eco_reference.' + name)} (\n{connections}\n  );")
    text = frozen.text
    edits = []
    for register in args.registers:
        master, pins, _ = new.cells[register]
        if register in added:
            connections = []
            for pin, net in pins.items():
                if new.is_output(master, pin):
                    connections.append(f"    .{pin}({escaped(f'eco_reference.{register}.{pin}')})")
                else:
                    connections.append(f"    .{pin}({renamed[net]})")
            lines.append(f"  {master} {escaped(register)} (\n" + ",\n".join(connections) + "\n  );")
            continue
        _, frozen_pins, (start, end) = frozen.cells[register]
        statement = text[start:end]
        patched, count = re.subn(r"\.D\(\s*" + re.escape(frozen_pins["D"]) + r"\s*\)",
                                 lambda match: f".D({renamed[pins['D']]})", statement)
        if count != 1:
            sys.exit(f"eco-reference: cannot reconnect D of {register}")
        edits.append((start, end, patched))
    for start, end, patched in sorted(edits, reverse=True):
        text = text[:start] + patched + text[end:]
    block = "\n".join(lines) + "\n"
    position = text.rindex("endmodule")
    text = text[:position] + block + text[position:]
    header = (f"// Generated by scripts/eco_reference.py from {args.frozen} and {args.new}: the frozen synthesis\n"
              f"// with the cones of {' '.join(args.registers)} from the new one\n")
    with open(args.output, "w") as handle:
        handle.write(header + text)
    print(f"eco-reference: {len(cells)} cells of the new synthesis behind {len(args.registers)} registers, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
