#!/usr/bin/env python3
"""Hold the flow's routed reports to zero misses, except those listed in signoff/pending.

Usage: check_flow_reports.py LEVEL [LEVEL ...]
       check_flow_reports.py --self-test

A LEVEL written as NAME:incremental is an ECO on a routed database. Its
incremental global route writes no congestion report, so its overflow is not
measured, and the line says so.
"""

import re
import sys
import tempfile
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)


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
    found = {}
    for name, value in figures.items():
        if name in ("drc", "overflow"):
            if value > 0:
                found[name] = f"{value} markers"
        elif value < 0:
            found[name] = f"{value:.3f} ns"
    return found


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def check(root, levels):
    listed = pending_keys(root / "signoff" / "pending")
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
            items = {item: text for item, text in found.items() if item.startswith(name)}
            if items and key not in listed:
                print(f"FAIL  {key}: {items} and no row in signoff/pending")
                failures += 1
            elif items:
                print(f"OPEN  {key}: {items} (listed)")
            elif key in listed:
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
