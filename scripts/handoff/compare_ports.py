#!/usr/bin/env python3

import argparse
import csv
import re
import sys

from harness import module_ports


def read_slacks(path):
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle)}
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


# LIBERTY PINS
def liberty_pins(path, cell):
    text = open(path).read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if start is None:
        sys.exit(f"{path}: no cell {cell}")
    body = text[start.end():]
    pins = {}
    heads = list(re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(body)
        block = body[head.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", block, re.M)
        clock = re.search(r"^\s*clock\s*:\s*true\s*;", block, re.M)
        loads = [float(value) for value in re.findall(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([-0-9.eE+]+)\s*;", block, re.M)]
        pins[head.group(1)] = (direction.group(1) if direction else None, clock is not None, max(loads) if loads else None)
    return pins


def expand(ports):
    found = {}
    for direction, width, name in ports:
        bits = re.match(r"\[(\d+):(\d+)\]", width) if width else None
        if bits:
            high, low = int(bits.group(1)), int(bits.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found


def main():
    parser = argparse.ArgumentParser(description="Port slack of a timing model, or of other constraints, against the routed block's own")
    parser.add_argument("--block", required=True, help="port slacks of the routed block")
    parser.add_argument("--model", required=True, help="port slacks to compare, of the model in its harness by default")
    parser.add_argument("--name", default="model", help="what the second file times")
    parser.add_argument("--lib", help="the model, whose ports are checked against the netlist")
    parser.add_argument("--netlist")
    parser.add_argument("--cell")
    parser.add_argument("--clocks", nargs="+", default=[])
    parser.add_argument("--bounded", nargs="*", default=[], help="ports timed by a bound, not against a clock")
    parser.add_argument("--drives", help="the routed block's driver delay, slew and load at each input port")
    parser.add_argument("--pin-load", type=float, help="most that a model's input pin capacitance may differ from the routed port's load, pF")
    parser.add_argument("--optimism", type=float, required=True, help="most the model may read better, ns")
    parser.add_argument("--pessimism", type=float, required=True, help="most the model may read worse, ns")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    faults = []

    # PORTS OF THE MODEL
    ports = {}
    if args.lib:
        if not args.netlist or not args.cell or not args.clocks:
            sys.exit("--lib needs --netlist, --cell and --clocks")
        ports = expand(module_ports(args.netlist, args.cell))
        pins = liberty_pins(args.lib, args.cell)
        for name, direction in sorted(ports.items()):
            if name not in pins:
                faults.append(f"{name}: not in the model")
            elif pins[name][0] != direction:
                faults.append(f"{name}: {pins[name][0]} in the model, {direction} in the netlist")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{name}: in the model, not in the netlist")
        for clock in args.clocks:
            if clock not in pins or not pins[clock][1]:
                faults.append(f"{clock}: not a clock pin of the model")

    # PIN LOADS
    # The model's pins are timed with the routed block's waveforms in place of
    # the driver, so the load that the chip's drivers will see is checked here.
    if args.drives:
        if not args.lib or args.pin_load is None:
            sys.exit("--drives needs --lib and --pin-load")
        with open(args.drives) as handle:
            loads = {row["port"]: float(row["capacitance_pf"]) for row in csv.DictReader(handle)}
        if not loads:
            faults.append(f"{args.drives}: no ports")
        compared_loads = []
        for name, direction in sorted(ports.items()):
            if direction != "input" or name not in pins:
                continue
            if name not in loads:
                faults.append(f"{name}: no load of the routed port")
            elif pins[name][2] is None:
                faults.append(f"{name}: no capacitance in the model")
            else:
                compared_loads.append((abs(pins[name][2] - loads[name]), name))
                if compared_loads[-1][0] > args.pin_load:
                    faults.append(f"{name}: pin capacitance {pins[name][2]:.6f} pF in the model, {loads[name]:.6f} pF on the routed port")
        if compared_loads:
            gap, name = max(compared_loads)
            print(f"{args.label + ': ' if args.label else ''}{len(compared_loads)} input pin loads, largest difference {gap:.6f} pF at {name}, allowed {args.pin_load:.6f}")

    # PORT SLACK
    # Both files must cover the same ports, and with a netlist every port that
    # is not a clock, so that a session cut short can't pass.
    block = read_slacks(args.block)
    model = read_slacks(args.model)
    for name in sorted(set(model) - set(block)):
        faults.append(f"{name}: no row for the block")
    for name in sorted(set(ports) - set(block) - set(args.clocks)):
        faults.append(f"{name}: a netlist port with no row for the block")
    worst = {}
    compared = 0
    for name, row in sorted(block.items()):
        if name not in model:
            faults.append(f"{name}: no row for the {args.name}")
            continue
        for check in ("setup_ns", "hold_ns"):
            if name in args.bounded:
                continue
            own, seen = row[check], model[name][check]
            if own == "" and seen == "":
                continue
            if own == "" or seen == "":
                faults.append(f"{name} {check[:-3]}: block {own or 'no path'}, {args.name} {seen or 'no path'}")
                continue
            gap = float(seen) - float(own)
            compared += 1
            key = (row["direction"], check[:-3])
            if key not in worst or abs(gap) > abs(worst[key][0]):
                worst[key] = (gap, name)
            if gap > args.optimism or gap < -args.pessimism:
                faults.append(f"{name} {check[:-3]}: block {float(own):+.4f} ns, {args.name} {float(seen):+.4f} ns, gap {gap:+.4f}")
    if compared == 0:
        faults.append("no port path was compared")

    label = f"{args.label}: " if args.label else ""
    for (direction, check), (gap, name) in sorted(worst.items()):
        print(f"{label}{direction}puts, {check}: largest gap {gap:+.4f} ns at {name}")
    print(f"{label}{compared} port checks, {len(block)} ports timed, allowed gap -{args.pessimism:.3f} to +{args.optimism:.3f} ns")
    for fault in faults[:30]:
        print(f"FAIL {label}{fault}")
    if len(faults) > 30:
        print(f"FAIL {label}and {len(faults) - 30} more")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
