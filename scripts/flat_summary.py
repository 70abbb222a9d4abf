#!/usr/bin/env python3
"""Gather the flat timing runs of one grade into one table and fail on any missing run or negative slack."""
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("root", help="folder of one grade's runs, as build/flat/grade_140")
parser.add_argument("--grade", required=True, help="grade that every run must have timed, 125 or 140")
args = parser.parse_args()

root = Path(args.root)
failed = False
rows = []
crossings = []
reasons = []
tops = set()
periods = set()

for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        path = root / mode / corner / "summary.tsv"
        fields = {}
        if path.exists():
            for line in path.read_text().splitlines():
                key, *values = line.split("\t")
                if key == "crossing":
                    crossings.append((mode, corner, *values))
                else:
                    fields[key] = values[0] if values else ""
                if key == "status" and len(values) > 1:
                    reasons.append(f"{mode}/{corner}: {values[1]}")
            # A run of another grade, or one that recorded none, is not this grade's run.
            grade = fields.get("grade", "")
            if grade != args.grade:
                reasons.append(f"{mode}/{corner}: timed at grade '{grade}', not {args.grade}")
                fields["status"] = "FAIL"
            if fields.get("core_period_ns"):
                periods.add(fields["core_period_ns"])
        # A session of the top alone that failed leaves its reason in top.tsv only.
        alone = root / mode / corner / "top.tsv"
        if not path.exists() and alone.exists():
            for line in alone.read_text().splitlines():
                key, *values = line.split("\t")
                if key == "top" and values:
                    tops.add(values[0])
                if key == "status" and len(values) > 1:
                    reasons.append(f"{mode}/{corner}, top alone: {values[1]}")
        if "top" in fields:
            tops.add(fields["top"])
        # A run that crashed leaves no status line, which counts as a failure.
        status = fields.get("status", "FAIL")
        failed |= status != "PASS"
        rows.append((mode, corner, fields.get("setup_wns", "-"), fields.get("setup_tns", "-"),
                     fields.get("hold_wns", "-"), fields.get("hold_tns", "-"),
                     fields.get("unconstrained", "-"), status if path.exists() else "FAIL (no run)"))

print(f"grade: {args.grade} MHz, core period {', '.join(sorted(periods)) or 'not recorded'} ns")
if len(periods) != 1:
    failed = True
    reasons.append(f"core periods read: {', '.join(sorted(periods)) or 'none'}, not one")
for top in sorted(tops):
    print(f"top: {top}")
print(f"{'mode':6} {'corner':6} {'setup':>8} {'tns':>8} {'hold':>8} {'tns':>8} {'uncons':>6}  status")
for row in rows:
    print(f"{row[0]:6} {row[1]:6} {row[2]:>8} {row[3]:>8} {row[4]:>8} {row[5]:>8} {row[6]:>6}  {row[7]}")

for reason in reasons:
    print(reason)

print()
print("worst boundary crossings")
for check in ("setup", "hold"):
    timed = [c for c in crossings if c[4] == check and c[5] != "none"]
    for mode, corner, partition, direction, _, slack, start, end in sorted(timed, key=lambda c: float(c[5]))[:3]:
        print(f"  {check:5} {slack:>7} {mode}/{corner} {direction} {partition}: {start} -> {end}")

print()
print(f"grade {args.grade}: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
