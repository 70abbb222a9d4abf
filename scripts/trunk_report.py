#!/usr/bin/env python3
"""Report every clock trunk net of routed DEFs by layer and rule, and fail on any trunk wire off the trunk rule."""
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
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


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


def trunk_clock(name, rule):
    """The clock of a trunk net: a clock port's own net, a net named as a trunk, or any net with the trunk rule,
    such as the nets between delay cells ahead of a tap."""
    if name in CLOCK_PORTS:
        return name
    match = re.match(r"^(\w+?)_trunk_", name)
    if match:
        return match.group(1)
    if rule == TRUNK_RULE:
        return next((clock for clock in CLOCK_PORTS if name.startswith(clock + "_")), "other")
    return None


def chain_nets(items, masters):
    """Nets that join two trunk nets through a chain of one-load buffers and delay cells, whatever their rule,
    so that a delay net that lost the trunk rule is still reported."""
    drivers = {}
    loads = defaultdict(list)
    net_of = defaultdict(dict)
    named = set()
    for item in items:
        name = item.split()[1].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        if trunk_clock(name, rule.group(1) if rule else "default") is not None:
            named.add(name)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", item)[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            net_of[inst][pin] = name
            if pin in ("X", "Y"):
                drivers[name] = inst
            else:
                loads[name].append(inst)

    def through(inst):
        return BUFFER.match(masters.get(inst, "")) is not None

    def reaches_trunk(net, step):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in named:
                return True
            if step == "back":
                inst = drivers.get(net)
                if inst is None or not through(inst):
                    return False
                net = net_of[inst].get("A")
            else:
                if len(loads[net]) != 1 or not through(loads[net][0]):
                    return False
                net = net_of[loads[net][0]].get("X")
            if net is None:
                return False
        return False

    return {net for net in drivers if net not in named and len(loads[net]) == 1 and through(loads[net][0])
            and through(drivers[net]) and reaches_trunk(net, "back") and reaches_trunk(net, "forward")}


def report(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    rules = rule_widths(text, dbu)
    masters = {inst.replace("\\", ""): master for inst, master in
               re.findall(r"^\s*-\s+(\S+)\s+(\S+)", "\n".join(sections(text, "COMPONENTS")), re.M)}
    nets = sections(text, "NETS")
    chained = chain_nets(nets, masters)
    misses = []
    by_clock = defaultdict(list)
    for item in nets:
        name = item.split()[1].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        rule = rule.group(1) if rule else "default"
        clock = trunk_clock(name, rule)
        if clock is None and name in chained:
            clock = next((clock for clock in CLOCK_PORTS if name.startswith(clock + "_")), "other")
        if clock is None:
            continue
        lengths = wire_lengths(item, dbu)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", re.split(r"\s\+\s", item)[0]))
        by_clock[clock].append((name, rule, lengths))

        if rule != TRUNK_RULE:
            misses.append((design, name, sum(lengths.values()), f"rule {rule}, not {TRUNK_RULE}"))
        else:
            for layer in TRUNK_LAYERS:
                width = rules.get(rule, {}).get(layer, 0.0)
                if width < 2 * MINIMUM_WIDTH[layer] - 1e-6:
                    misses.append((design, name, sum(lengths.values()),
                                   f"{rule} gives {layer} {width:.2f} um, under double width"))
        other = {layer: length for layer, length in lengths.items() if layer not in TRUNK_LAYERS and length > 0}
        if sum(other.values()) > ACCESS_PER_PIN * pins:
            misses.append((design, name, sum(other.values()),
                           ", ".join(f"{length:.2f} um on {layer}" for layer, length in other.items())
                           + f", over the pin access of {ACCESS_PER_PIN * pins:.1f} um for {pins} pins"))
        if not lengths:
            misses.append((design, name, None, "no routed wire"))

    print(f"{design} ({path})")
    if not by_clock:
        misses.append((design, None, None, "no trunk nets"))
    for clock in sorted(by_clock):
        print(f"  {clock}")
        print(f"    {'net':40s} {'rule':14s} " + " ".join(f"{layer:>9s}" for layer in ("access",) + TRUNK_LAYERS))
        for name, rule, lengths in sorted(by_clock[clock]):
            other = sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
            columns = [other] + [lengths.get(layer, 0.0) for layer in TRUNK_LAYERS]
            print(f"    {name:40s} {rule:14s} " + " ".join(f"{value:9.2f}" for value in columns))
    return misses


def print_misses(misses):
    """Print each miss with its length in um off the trunk rule or layers, then the summary, and return the status."""
    # A miss without a length can't be held to a listed figure, so it ends the report before its summary
    # line with exit status 2, as a missing DEF does.
    unmeasured = [f"{design}{'/' + name if name else ''}: {reason}" for design, name, length, reason in misses
                  if length is None]
    for design, name, length, reason in misses:
        if length is not None:
            print(f"MISS {design}/{name} {length:.2f} {reason}")
    if unmeasured:
        for line in unmeasured:
            print(line)
        print("trunk report: not judged")
        return 2
    print(f"trunk report: {'PASS' if not misses else 'FAIL'} ({len(misses)} misses)")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    args = parser.parse_args()
    # A missing DEF ends the run before the summary line, so that it never reads as a listed miss.
    missing = [path for path in args.defs if not os.path.isfile(path)]
    if missing:
        print(f"trunk report: no routed DEF {' '.join(missing)}", file=sys.stderr)
        return 2
    misses = []
    for path in args.defs:
        misses += report(path)
    return print_misses(misses)


if __name__ == "__main__":
    sys.exit(main())
