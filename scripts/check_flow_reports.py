#!/usr/bin/env python3
"""Hold the flow's routed reports to zero misses, except those listed with their figures in signoff/pending.

Usage: check_flow_reports.py LEVEL [LEVEL ...]
       check_flow_reports.py --self-test

A LEVEL written as NAME:incremental is an ECO on a routed database. Its
incremental global route writes no congestion report, so its overflow is not
measured, and the line says so.
"""

import re
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

from listed_misses import judge, listed_items, read_rows

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)
WORSE = {"setup": "lower", "hold": "lower", "drc": "higher", "overflow": "higher"}


def worst_slack(path):
    text = path.read_text()
    values = [float(match.group(1)) for match in SLACK.finditer(text)]
    if not values:
        raise ValueError(f"{path}: no slack line")
    return min(values)


def count_markers(path):
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def measure(build, level, incremental=False):
    reports = build / level / "reports"
    figures = {}
    for kind in ("setup", "hold"):
        for corner in ("slow", "fast"):
            figures[f"{kind}_{corner}"] = worst_slack(reports / f"route_{kind}_{corner}.rpt")
    figures["drc"] = count_markers(reports / "route_drc_check.rpt")
    if not incremental:
        figures["overflow"] = count_markers(reports / "groute_congestion.rpt")
    return figures


def misses(figures):
    return {name: value for name, value in figures.items()
            if (value > 0 if name in ("drc", "overflow") else value < 0)}


def check(root, levels):
    try:
        rows = read_rows(root / "signoff" / "pending")
    except (OSError, ValueError) as error:
        print(f"FAIL  signoff/pending: {error}")
        return 1
    failures = 0
    for entry in levels:
        level, _, kind = entry.partition(":")
        if kind not in ("", "incremental"):
            print(f"FAIL  {entry}: unknown kind {kind}")
            failures += 1
            continue
        try:
            figures = measure(root / "build", level, kind == "incremental")
        except (OSError, ValueError) as error:
            print(f"FAIL  {level}: report missing or unreadable ({error})")
            failures += 1
            continue
        summary = ", ".join(f"{name} {value}" for name, value in figures.items())
        print(f"      {level}: {summary}")
        found = misses(figures)
        if kind == "incremental":
            print(f"SKIP  flow_{level}_overflow: an incremental global route writes no congestion report")
        for name in ("setup", "hold", "drc", "overflow"):
            if name == "overflow" and kind == "incremental":
                continue
            key = f"flow_{level}_{name}"
            items = [(item, Decimal(str(value))) for item, value in found.items() if item.startswith(name)]
            shown = ", ".join(f"{item} {value}" for item, value in items)
            if items and key not in rows:
                print(f"FAIL  {key}: {shown} and no row in signoff/pending")
                failures += 1
            elif items:
                # A listed key holds the items and figures of its row, as CI's listed steps do.
                try:
                    problems = judge(items, listed_items(rows[key]), WORSE[name])
                except ValueError as error:
                    problems = [f"its row in signoff/pending can't be read: {error}"]
                for problem in problems:
                    print(f"FAIL  {key}: {problem}")
                failures += bool(problems)
                if not problems:
                    print(f"OPEN  {key}: {shown} (listed)")
            elif key in rows:
                print(f"FAIL  {key}: listed in signoff/pending but nothing misses; remove the row")
                failures += 1
            else:
                print(f"PASS  {key}")
    return failures


def self_test():
    # A negative setup slack with no pending row must fail, and the clean copy must pass.
    clean = "   0.120   slack (MET)\n"
    bad = "  -0.050   slack (VIOLATED)\n"
    results = []
    for setup_text in (clean, bad):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            reports = root / "build" / "block" / "reports"
            reports.mkdir(parents=True)
            (root / "signoff").mkdir()
            (root / "signoff" / "pending").write_text("")
            for corner in ("slow", "fast"):
                (reports / f"route_setup_{corner}.rpt").write_text(setup_text)
                (reports / f"route_hold_{corner}.rpt").write_text(clean)
            (reports / "route_drc_check.rpt").write_text("")
            (reports / "groute_congestion.rpt").write_text("")
            results.append(check(root, ["block"]))
    if results[0] == 0 and results[1] > 0:
        print("self-test: clean reports pass, a negative slack fails")
        return 0
    print(f"self-test failed: {results}")
    return 1


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    root = Path(__file__).resolve().parent.parent
    failures = check(root, sys.argv[1:])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
