#!/usr/bin/env python3
"""Report the clock trunk nets of routed DEFs, down to the last buffer level, and fail on any trunk wire off the trunk rule."""
import argparse
import os
import re
import sys
from collections import defaultdict

TRUNK_RULE = "grade1_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
MINIMUM_WIDTH = {"Metal4": 0.20, "Metal5": 0.20}
CLOCK_PORTS = ("core_clk", "host_clk")
# A trunk net leaves Metal4 and Metal5 only in the via stacks down to its cell
# pins, whose landings take a few tenths of a micron on the lower layers.
ACCESS_PER_PIN = 0.5


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def rule_widths(text, dbu):
    rules = {}
    for item in sections(text, "NONDEFAULTRULES"):
        name = item.split()[1]
        rules[name] = {layer: int(width) / dbu
                       for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", item)}
    return rules


def wire_lengths(item, dbu):
    """Length by layer of a net's regular wiring."""
    lengths = defaultdict(float)
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", item, re.S)
    if not routing:
        return lengths
    for part in re.split(r"\bNEW\b", routing.group(1)):
        part = re.split(r"\s\+\s", part)[0]
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if "RECT" in part.split("(")[0]:
                break
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
    return lengths


TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp)")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"X", "Y", "GCLK"}
SRAM = re.compile(r"^RM_IHPSG13_")


def tree_nets(items, masters):
    """Trunk nets of each clock: from the clock's port through every buffer, inverter, delay cell and clock gate,
    each net that feeds another such cell or a hardened block's pin. Leaf nets, which drive only registers and
    SRAMs, are left out."""
    loads = defaultdict(list)
    outputs = defaultdict(dict)
    ports = {}
    for item in items:
        name = item.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", item)[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    ports[pin] = name
                continue
            master = masters.get(inst, "")
            if TREE_CELL.match(master) and pin in TREE_OUTPUTS:
                outputs[inst][pin] = name
            else:
                loads[name].append((inst, pin, master))
    trunks = {}
    for clock, port_net in ports.items():
        pending = [port_net]
        while pending:
            net = pending.pop()
            if net in trunks:
                continue
            below = []
            feeds_block = False
            for inst, pin, master in loads[net]:
                if TREE_CELL.match(master) and pin in TREE_INPUTS:
                    below += outputs[inst].values()
                elif master and not master.startswith("sg13g2_") and not SRAM.match(master):
                    feeds_block = True
            if below or feeds_block:
                trunks[net] = clock
                pending += below
    return trunks


def miss(misses, design, net, off, text):
    misses.append(f"{design}/{net} {off:.2f} {text}")


def report(path, every_net, skip_special):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    rules = rule_widths(text, dbu)
    masters = {inst.replace("\\", ""): master for inst, master in
               re.findall(r"^\s*-\s+(\S+)\s+(\S+)", "\n".join(sections(text, "COMPONENTS")), re.M)}
    nets = sections(text, "NETS")
    trunks = tree_nets(nets, masters)
    if skip_special:
        for item in sections(text, "SPECIALNETS"):
            trunks.pop(item.split()[1].replace("\\", ""), None)
    misses = []
    unrouted = []
    by_clock = defaultdict(list)
    for item in nets:
        name = item.split()[1].replace("\\", "")
        if name not in trunks:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        rule = rule.group(1) if rule else "default"
        lengths = wire_lengths(item, dbu)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", re.split(r"\s\+\s", item)[0]))
        by_clock[trunks[name]].append((name, rule, lengths))
        total = sum(lengths.values())
        if not lengths:
            unrouted.append(name)
            continue

        if rule != TRUNK_RULE:
            miss(misses, design, name, total, f"rule {rule}, not {TRUNK_RULE}")
            continue
        narrow = [layer for layer in TRUNK_LAYERS
                  if rules.get(rule, {}).get(layer, 0.0) < 2 * MINIMUM_WIDTH[layer] - 1e-6]
        if narrow:
            miss(misses, design, name, total, f"{rule} under double width on {', '.join(narrow)}")
            continue
        other = {layer: length for layer, length in lengths.items() if layer not in TRUNK_LAYERS and length > 0}
        if sum(other.values()) > ACCESS_PER_PIN * pins:
            miss(misses, design, name, sum(other.values()),
                 ", ".join(f"{length:.2f} um on {layer}" for layer, length in other.items())
                 + f", over the pin access of {ACCESS_PER_PIN * pins:.1f} um for {pins} pins")

    print(f"{design} ({path})")
    if not by_clock:
        unrouted.append("no trunk nets")
    header = f"    {'clock':10s} {'nets':>6s} {'off rule':>9s} " + " ".join(f"{layer:>9s}" for layer in ("access",) + TRUNK_LAYERS)
    print(header + "   (um)")
    for clock in sorted(by_clock):
        rows = by_clock[clock]
        off = sum(sum(lengths.values()) for name, rule, lengths in rows if rule != TRUNK_RULE)
        on = [lengths for name, rule, lengths in rows if rule == TRUNK_RULE]
        access = sum(length for lengths in on for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
        columns = [off, access] + [sum(lengths.get(layer, 0.0) for lengths in on) for layer in TRUNK_LAYERS]
        print(f"    {clock:10s} {len(rows):6d} " + " ".join(f"{value:9.2f}" for value in columns))
        if every_net:
            for name, rule, lengths in sorted(rows):
                other = sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
                columns = [other] + [lengths.get(layer, 0.0) for layer in TRUNK_LAYERS]
                print(f"      {name:48s} {rule:14s} " + " ".join(f"{value:9.2f}" for value in columns))
    return misses, [f"{design}: {name}" for name in unrouted]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    parser.add_argument("--nets", action="store_true", help="list every trunk net")
    parser.add_argument("--skip-special", action="store_true",
                        help="leave out trunk nets with special wiring, such as pin nets held during routing")
    args = parser.parse_args()
    # A DEF that is missing or a trunk net that is not routed ends the run before the summary line, so that it
    # never reads as a listed miss.
    missing = [path for path in args.defs if not os.path.isfile(path)]
    if missing:
        print(f"trunk report: no routed DEF {' '.join(missing)}", file=sys.stderr)
        return 2
    misses = []
    unread = []
    for path in args.defs:
        found, unrouted = report(path, args.nets, args.skip_special)
        misses += found
        unread += unrouted
    if unread:
        print("trunk report: not judged, " + "; ".join(unread), file=sys.stderr)
        return 2
    for line in misses:
        print(f"MISS {line}")
    print(f"trunk report: {'PASS' if not misses else 'FAIL'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
