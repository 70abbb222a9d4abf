#!/usr/bin/env python3
"""Worst slack of each level and corner at one grade, without and with the fill."""
import argparse
import json
import os
import sys

FIELDS = ("core_period", "setup_wns", "hold_wns")


def read_run(path):
    if not os.path.exists(path):
        return None, f"missing {path}"
    values = {}
    with open(path) as stream:
        for line in stream:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2:
                return None, f"{path}: cannot read {line.strip()!r}"
            values[parts[0]] = parts[1]
    try:
        return {field: float(values[field]) for field in FIELDS}, None
    except (KeyError, ValueError):
        return None, f"{path}: no {', '.join(FIELDS)}"


def core_period(path):
    with open(path) as stream:
        design = json.load(stream)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        sys.exit(f"{path}: {len(periods)} core_clk periods")
    return periods[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", action="append", required=True, help="LEVEL=design file of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, problems = [], []
    for entry in args.design:
        level, _, design = entry.partition("=")
        period = core_period(design)
        for corner in args.corners:
            runs = {}
            for kind in ("base", "fill"):
                path = os.path.join(args.root, level, f"grade_{args.grade}", f"{corner}_{kind}.tsv")
                runs[kind], problem = read_run(path)
                if problem:
                    problems.append(problem)
                elif abs(runs[kind]["core_period"] - period) > 5e-4:
                    problems.append(f"{path}: timed at {runs[kind]['core_period']} ns, not {period} ns ({design})")
            if runs["base"] and runs["fill"]:
                base, filled = runs["base"], runs["fill"]
                rows.append((level, corner, period, base["setup_wns"], filled["setup_wns"],
                             base["hold_wns"], filled["hold_wns"]))
                for check in ("setup", "hold"):
                    if filled[f"{check}_wns"] < 0:
                        problems.append(f"{level} {corner}: {check} {filled[f'{check}_wns']:+.4f} ns with fill")

    header = ("level", "corner", "period_ns", "setup_ns", "setup_fill_ns", "hold_ns", "hold_fill_ns")
    lines = ["\t".join(header)]
    lines += ["\t".join([level, corner, f"{period:g}"] + [f"{value:+.4f}" for value in values])
              for level, corner, period, *values in rows]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"grade {args.grade}")
    print(f"{'level':11s} {'corner':16s} {'period':>6s} {'setup':>8s} {'w/ fill':>8s} {'hold':>8s} {'w/ fill':>8s}")
    for level, corner, period, *values in rows:
        print(f"{level:11s} {corner:16s} {period:6g} " + " ".join(f"{value:+8.4f}" for value in values))
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"fill timing, grade {args.grade}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
