#!/usr/bin/env python3
# ==============================================================================
# eco1_cones.py: changed registers' fan-in cones as an ECO edit
# ==============================================================================
"""Write the patched netlist's cones of the changed registers as Tcl.

Run as: eco1_cones.py OLD.v NEW.v LIBERTY... --registers NAME... --tcl EDIT.tcl --report REPORT.txt
"""

import argparse
import re
import sys

sys.setrecursionlimit(200000)


def fail(message):
    print(f"eco1_cones: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- liberty

def output_pins(liberty_files):
    outputs = {}
    sequential = set()
    for name in liberty_files:
        cell = None
        pin = None
        with open(name) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                if cell and re.match(r"\s*(ff|latch|memory)\s*[\(\{]", line):
                    sequential.add(cell)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, sequential


# ---------------------------------------------------------------- netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(name):
    with open(name) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {name}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = kind
            else:
                ports[port] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        cells[net_name(instance)] = (master, pins)
    if not cells:
        fail(f"no cells in {name}")
    return ports, aliases, cells


class Netlist:
    def __init__(self, name, outputs, sequential):
        self.ports, self.aliases, self.cells = read_netlist(name)
        self.sequential = sequential
        self.outputs = outputs
        self.driver = {}
        for instance, (master, pins) in self.cells.items():
            if master not in outputs:
                fail(f"{name}: no Liberty cell {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_register(self, instance):
        master = self.cells[instance][0]
        return master in self.sequential or master.startswith("fakeram")

    def leaf(self, net):
        """What a cone stops at, or None for a combinational gate's output."""
        net = self.resolve(net)
        if re.fullmatch(r"1'h[01]|1'b[01]", net):
            return ("constant", net[-1])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            return ("undriven", net)
        instance, pin = self.driver[net]
        if self.is_register(instance):
            return ("register", instance, pin)
        master = self.cells[instance][0]
        if master.startswith("TIEHI"):
            return ("constant", "1")
        if master.startswith("TIELO"):
            return ("constant", "0")
        return None

    def registers(self):
        return sorted(instance for instance in self.cells if self.is_register(instance))

    def register_inputs(self, instance):
        master, pins = self.cells[instance]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}

    def cone(self, nets):
        """Gates behind nets, up to registers, ports and constants."""
        gates = []
        seen = set()
        stack = [self.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if self.leaf(net) or net in seen:
                continue
            seen.add(net)
            instance, _ = self.driver[net]
            if instance in gates:
                continue
            gates.append(instance)
            master, pins = self.cells[instance]
            for name, value in pins.items():
                if name not in self.outputs[master]:
                    stack.append(self.resolve(value))
        return gates


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    args = parser.parse_args()

    outputs, sequential = output_pins(args.liberty)
    old = Netlist(args.old, outputs, sequential)
    new = Netlist(args.new, outputs, sequential)

    # ABC maps the flat netlist as a whole, so the gates behind most registers
    # differ between the two netlists even where the RTL did not change. The
    # changed registers are therefore named from the patch, and the sign-off's
    # equivalence of the final netlist with the new one proves the list.
    changed = []
    for register in args.registers:
        for netlist, label in ((old, "release"), (new, "patched")):
            if register not in netlist.cells or not netlist.is_register(register):
                fail(f"{register} is no register of the {label} netlist")
        pins = [pin for pin in new.register_inputs(register) if pin not in ("CLK",)]
        if set(pins) != set(pin for pin in old.register_inputs(register) if pin != "CLK"):
            fail(f"{register}: input pins differ")
        changed.append((register, pins))

    # ---------------------------------------------------------------- edit

    sinks = []
    nets = []
    for register, pins in changed:
        for pin in pins:
            sinks.append((register, pin, new.resolve(new.register_inputs(register)[pin])))
            nets.append(new.register_inputs(register)[pin])
    gates = new.cone(nets)

    names = {}
    for index, gate in enumerate(sorted(gates)):
        names[gate] = f"eco1_cell_{index}"
    net_names = {}
    leaves = {}

    def edit_net(net):
        net = new.resolve(net)
        leaf = new.leaf(net)
        if leaf:
            key = f"eco1_leaf_{len(leaves)}" if net not in leaves else leaves[net][0]
            leaves.setdefault(net, (key, leaf))
            return leaves[net][0]
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names)}"
        return net_names[net]

    cell_lines = []
    for gate in sorted(gates, key=lambda name: names[name]):
        master, pins = new.cells[gate]
        connections = " ".join(f"{pin} {edit_net(net)}" for pin, net in sorted(pins.items()))
        cell_lines.append(f"    {{{names[gate]} {master} {{{connections}}}}}")
    sink_lines = [f"    {{{{{register}}} {pin} {edit_net(net)}}}" for register, pin, net in sinks]
    leaf_lines = []
    for net, (key, leaf) in sorted(leaves.items(), key=lambda item: item[1][0]):
        kind = leaf[0]
        if kind == "register" and not re.fullmatch(r"_\d+_", leaf[1]):
            leaf_lines.append(f"    {{{key} register {{{leaf[1]}}} {leaf[2]}}}")
        elif kind == "port":
            leaf_lines.append(f"    {{{key} port {{{leaf[1]}}} {{}}}}")
        elif kind == "register" and re.fullmatch(r"_\d+_", leaf[1]):
            fail(f"the cone reads the unnamed register {leaf[1]}, whose name in the release is unknown")
        elif kind == "constant":
            leaf_lines.append(f"    {{{key} constant {leaf[1]} {{}}}}")
        else:
            fail(f"the cone reads the undriven net {leaf[1]}")

    with open(args.tcl, "w") as file:
        file.write("# Generated by eco/eco1_cones.py from the release and patched netlists. Do not edit.\n\n")
        file.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n\n")
        file.write("set eco_sinks {\n" + "\n".join(sink_lines) + "\n}\n\n")
        file.write("set eco_leaves {\n" + "\n".join(leaf_lines) + "\n}\n")

    with open(args.report, "w") as file:
        file.write(f"registers changed       {len(changed)}\n")
        for register, pins in changed:
            file.write(f"  {register} ({', '.join(pins)})\n")
        file.write(f"cone gates              {len(gates)}\n")
        masters = {}
        for gate in gates:
            masters[new.cells[gate][0]] = masters.get(new.cells[gate][0], 0) + 1
        for master, count in sorted(masters.items()):
            file.write(f"  {master:28s} {count}\n")
        file.write(f"cone leaves             {len(leaves)}\n")
        for net, (key, leaf) in sorted(leaves.items(), key=lambda item: item[1][0]):
            file.write(f"  {' '.join(leaf[1:])}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
