#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

Registers, clock gates, macros, partitions and ports bound the logic cones. A
cone's net is known by its structure from those boundaries, so a net of the
patched synthesis whose structure the frozen synthesis also has is taken from
the routed netlist, and only the rest is built as new cells. The routed
netlist's cells that only the replaced cones used are removed.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

BOUNDARY = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_slgcp|sg13g2_dll|sg13g2_sdfbbp|RM_IHPSG13_|rx_channel$)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", 1)}
PROTECTED = re.compile(r"^(input\d+|output\d+|input_pin_\d+|clkbuf|clkload|clknet|delay|strip_|trunk|host_root|antenna)")
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


# NETLIST READING
def read_lef_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                   # name: (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                  # net: (cell, pin) or ("port", name)
        self.loads = defaultdict(list)    # net: [(cell, pin)]
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                for name in self.declared(statement):
                    (self.inputs if head == "input" else self.outputs).add(name)
                continue
            if head in ("wire", "assign"):
                if head == "assign":
                    raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:120]}")
            cell_type, name, pins_text = match.groups()
            name = clean_net(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins_text):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean_net(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif clean_net(net):
                    pins[pin] = clean_net(net)
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin in outputs.get(cell_type, ()):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.inputs:
            self.driver[name] = ("port", name)

    @staticmethod
    def declared(statement):
        match = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean_net(name) for name in match.group(5).split(",")]
        if not match.group(2):
            return names
        high, low = int(match.group(3)), int(match.group(4))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# STRUCTURE OF THE CONES
# Both netlists share one table, so that nets of equal structure get the same number.
STRUCTURES = {}


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.by_key = {register_key(name): name for name, (kind, _) in netlist.cells.items()
                       if BOUNDARY.match(kind)}

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            result = ("const", 0)
        elif net in ("1'b1", "1'h1"):
            result = ("const", 1)
        elif net not in self.netlist.driver:
            result = ("undriven", net)
        else:
            cell, pin = self.netlist.driver[net]
            if cell == "port":
                result = ("port", pin)
            else:
                kind, pins = self.netlist.cells[cell]
                if kind in TIE:
                    result = ("const", TIE[kind][1])
                elif BOUNDARY.match(kind):
                    result = ("boundary", register_key(cell), pin)
                elif BUFFER.match(kind):
                    # Buffer trees follow fanout, not function
                    self.memo[net] = self.key(pins["A"])
                    return self.memo[net]
                else:
                    inputs = tuple((name, self.key(pins[name])[0]) for name in sorted(pins) if name != pin)
                    result = ("cell", kind, pin, inputs)
        number = STRUCTURES.setdefault(result, len(STRUCTURES))
        self.memo[net] = (number, result)
        return self.memo[net]


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next-state function the patch changes, one a line")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_directions(args.lef)
    frozen = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)
    routed = Netlist(args.routed, outputs)
    old = Cones(frozen)
    new = Cones(patched)

    # Frozen nets by structure, so a patched net can take an existing one
    old_nets = defaultdict(list)
    for net in list(frozen.driver) + list(frozen.loads):
        if net in frozen.driver or net.startswith("1'"):
            old_nets[old.key(net)[0]].append(net)

    lines = []
    figures = defaultdict(int)
    new_nets = {}
    cell_count = [0]

    def routed_net(old_net):
        """The routed database's net that carries a frozen synthesized net."""
        source = frozen.driver.get(old_net)
        if source and source[0] != "port" and source[0] in routed.cells:
            kind, pins = routed.cells[source[0]]
            if source[1] in pins:
                return pins[source[1]]
        for cell, pin in frozen.loads.get(old_net, []):
            if cell in routed.cells and pin in routed.cells[cell][1]:
                return routed.cells[cell][1][pin]
        return None

    def build(net):
        """A routed net, or a new one, that carries the patched synthesized net."""
        if net in new_nets:
            return new_nets[net]
        signature, structure = new.key(net)
        if structure[0] == "const":
            result = f"const{structure[1]}"
        else:
            result = None
            for candidate in old_nets.get(signature, []):
                result = routed_net(candidate)
                if result:
                    break
        if result is None:
            if structure[0] != "cell" and not (structure[0] == "boundary" and structure[1] in added):
                raise SystemExit(f"patched net {net} ({structure[0]} {structure[1:3]}) has no routed counterpart")
            result = f"{args.prefix}n{len(new_nets)}"
            new_nets[net] = result
            lines.append(f"net {result}")
            if structure[0] == "cell":
                cell, pin = patched.driver[net]
                kind, pins = patched.cells[cell]
                connections = {name: build(pins[name]) for name in sorted(pins) if name != pin}
                connections[pin] = result
                cell_count[0] += 1
                name = f"{args.prefix}c{cell_count[0]}"
                lines.append("cell " + name + " " + kind + " " + " ".join(f"{{{p} {n}}}" for p, n in sorted(connections.items())))
                figures["cells_added"] += 1
        new_nets[net] = result
        return result

    # Boundary cells that the patch adds, and those it changes
    added = {key for key in new.by_key if key not in old.by_key}
    removed = [key for key in old.by_key if key not in new.by_key]
    if removed:
        raise SystemExit(f"the patched synthesis lost registers: {removed[:10]}")

    # Synthesis restructures cones that the patch leaves alone, so only the listed registers take
    # new cones, and equivalence with the patched RTL shows that no other register changed.
    listed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
    missing = [key for key in listed if key not in new.by_key or key not in old.by_key]
    if missing:
        raise SystemExit(f"listed registers not in both netlists: {missing}")
    changed = []
    restructured = 0
    for key, name in sorted(new.by_key.items()):
        if key in added:
            continue
        kind, pins = patched.cells[name]
        old_name = old.by_key[key]
        old_kind, old_pins = frozen.cells[old_name]
        for pin, net in sorted(pins.items()):
            if pin in outputs.get(kind, ()):
                continue
            if pin not in old_pins or new.key(net)[0] != old.key(old_pins[pin])[0]:
                if key in listed:
                    changed.append((old_name, pin, net))
                else:
                    restructured += 1
    unchanged = [key for key in listed if not any(register_key(cell) == key for cell, _, _ in changed)]
    if unchanged:
        raise SystemExit(f"listed registers whose cones are the same in both netlists: {unchanged}")
    figures["pins_restructured_kept"] = restructured

    # New registers may join any routed net that serves registers of the same clock, reset or
    # scan enable in the frozen synthesis; the database script picks the nearest.
    def pin_class(pin, net):
        structure = new.key(net)[0]
        members = []
        for other in old.by_key.values():
            other_pins = frozen.cells[other][1]
            if pin in other_pins and old.key(other_pins[pin])[0] == structure and other in routed.cells:
                members.append(other)
        return members

    for key in sorted(added):
        cell_name = new.by_key[key]
        kind, pins = patched.cells[cell_name]
        if SCAN_FLOP.get(kind) is None:
            raise SystemExit(f"new boundary cell {cell_name} of type {kind} is not a register the patch can add")
        q_net = f"{args.prefix}n{len(new_nets)}"
        new_nets[pins["Q"]] = q_net
        lines.append(f"net {q_net}")
    for key in sorted(added):
        cell_name = new.by_key[key]
        kind, pins = patched.cells[cell_name]
        connections = [f"{{Q {new_nets[pins['Q']]}}}", f"{{D {build(pins['D'])}}}"]
        clocked = pin_class("CLK", pins["CLK"])
        choices = {
            "CLK": clocked,
            "RESET_B": pin_class("RESET_B", pins["RESET_B"]),
            "SCE": clocked,
        }
        for pin, members in choices.items():
            nets = sorted({routed.cells[member][1].get(pin) for member in members} - {None})
            # Leaves delayed for useful skew serve their own registers only
            plain = [net for net in nets if "_late" not in net]
            nets = plain or nets
            if not nets:
                raise SystemExit(f"no routed net can serve {cell_name}/{pin}")
            connections.append("{" + pin + " " + " ".join(nets) + "}")
        lines.append("register " + cell_name + " " + SCAN_FLOP[kind] + " " + " ".join(connections))
        figures["registers_added"] += 1

    # Rewired pins of registers whose cones changed
    rewired = []
    for cell, pin, net in changed:
        target = build(net)
        if cell not in routed.cells:
            raise SystemExit(f"changed register {cell} is not in the routed netlist")
        rewired.append((cell, pin, routed.cells[cell][1].get(pin)))
        lines.append(f"rewire {{{cell}}} {pin} {target}")
        figures["pins_rewired"] += 1

    # Cells of the routed netlist that only the replaced cones used
    loads = {net: set(items) for net, items in routed.loads.items()}
    for cell, pin, net in rewired:
        loads[net].discard((cell, pin))
    used = set(new_nets.values())
    for line in lines:
        for word in re.findall(r"\{\w+ (\S+)\}", line):
            used.add(word)
    dead = []
    queue = [net for _, _, net in rewired]
    while queue:
        net = queue.pop()
        if net is None or loads.get(net) or net in routed.outputs or net in used:
            continue
        source = routed.driver.get(net)
        if not source or source[0] == "port":
            continue
        cell = source[0]
        kind, pins = routed.cells[cell]
        if BOUNDARY.match(kind) or PROTECTED.match(cell) or cell in dead:
            continue
        outputs_here = [pins[p] for p in pins if p in outputs.get(kind, ())]
        if any(loads.get(n) or n in routed.outputs or n in used for n in outputs_here):
            continue
        dead.append(cell)
        for p, n in pins.items():
            if p not in outputs.get(kind, ()):
                loads[n].discard((cell, p))
                queue.append(n)
    for cell in dead:
        lines.append(f"remove {{{cell}}}")
    figures["cells_removed"] = len(dead)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco/netlist_patch.py from {args.frozen}, {args.patched} and {args.routed}\n")
        for line in lines:
            out.write(line + "\n")
    for name in ("registers_added", "cells_added", "pins_rewired", "cells_removed", "pins_restructured_kept"):
        print(f"{name} {figures[name]}")
    for cell, pin, _ in changed:
        print(f"changed {cell} {pin}")


if __name__ == "__main__":
    main()
