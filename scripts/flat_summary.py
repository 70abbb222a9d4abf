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
rows = []
crossings = []
reasons = []
misses = []
tops = set()
libraries = set()
periods = set()


def number(run, fields, key, kind=float):
    try:
        return kind(fields[key])
    except (KeyError, ValueError):
        reasons.append(f"{run}: unreadable {key} '{fields.get(key, '')}'")
        return None


for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        run = f"{mode}/{corner}"
        path = root / mode / corner / "summary.tsv"
        fields = {}
        recorded = None
        stopped = False
        if path.exists():
            for line in path.read_text().splitlines():
                key, *values = line.split("\t")
                if key == "crossing":
                    try:
                        partition, direction, check, slack, *ends = values
                        if slack != "none":
                            start, end = ends
                            crossings.append((mode, corner, partition, direction, check, float(slack), start, end))
                    except ValueError:
                        reasons.append(f"{run}: unreadable crossing '{line}'")
                else:
                    fields[key] = values[0] if values else ""
                if key == "status" and len(values) > 1:
                    reasons.append(f"{run}: {values[1]}")
                    stopped = True
            recorded = fields.get("status")
            # A run of another grade, or one that recorded none, is not this grade's run.
            grade = fields.get("grade", "")
            if grade != args.grade:
                reasons.append(f"{run}: timed at grade '{grade}', not {args.grade}")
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
                    reasons.append(f"{run}, top alone: {values[1]}")
        if "top" in fields:
            tops.add(fields["top"])
        if path.exists():
            libraries.add(fields.get("cell_liberty", "platform"))
        rows.append((mode, corner, fields.get("setup_wns", "-"), fields.get("setup_tns", "-"),
                     fields.get("hold_wns", "-"), fields.get("hold_tns", "-"),
                     fields.get("unconstrained", "-"),
                     fields.get("status", "FAIL") if path.exists() else "FAIL (no run)"))

        # MISSES OF THE RUN
        # Only negative slack is a miss. A missing run, a crash (no status line), a run stopped with its own
        # reason and an unconstrained endpoint go to the reasons, which end the summary without its verdict.
        if not path.exists():
            reasons.append(f"{run}: no run")
        elif recorded is None:
            reasons.append(f"{run}: no status line, the run did not finish")
        elif not stopped:
            slack = {key: number(run, fields, key) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            unconstrained = number(run, fields, "unconstrained", int)
            if None not in slack.values() and unconstrained is not None:
                found = []
                for check in ("setup", "hold"):
                    worst, total = slack[f"{check}_wns"], slack[f"{check}_tns"]
                    if worst < 0:
                        found.append(f"MISS {run}/{check} {worst:.3f} worst {check} slack in ns")
                        found.append(f"MISS {run}/{check}_tns {total:.3f} total negative {check} slack in ns")
                if unconstrained:
                    reasons.append(f"{run}: {unconstrained} unconstrained endpoints")
                if (recorded == "PASS") != (not found and not unconstrained):
                    reasons.append(f"{run}: status {recorded} does not agree with its slack and unconstrained count")
                misses += found

print(f"grade: {args.grade} MHz, core period {', '.join(sorted(periods)) or 'not recorded'} ns")
if len(periods) != 1:
    reasons.append(f"core periods read: {', '.join(sorted(periods)) or 'none'}, not one")
for top in sorted(tops):
    print(f"top: {top}")
print(f"cell Liberty: {', '.join(sorted(libraries)) or 'not recorded'}")
if len(libraries) > 1:
    reasons.append(f"cell Liberty folders read: {', '.join(sorted(libraries))}, not one")
print(f"{'mode':6} {'corner':6} {'setup':>8} {'tns':>8} {'hold':>8} {'tns':>8} {'uncons':>6}  status")
for row in rows:
    print(f"{row[0]:6} {row[1]:6} {row[2]:>8} {row[3]:>8} {row[4]:>8} {row[5]:>8} {row[6]:>6}  {row[7]}")

for reason in reasons:
    print(reason)

print()
print("worst boundary crossings")
for check in ("setup", "hold"):
    timed = [c for c in crossings if c[4] == check]
    for mode, corner, partition, direction, _, slack, start, end in sorted(timed, key=lambda c: c[5])[:3]:
        print(f"  {check:5} {slack:7.3f} {mode}/{corner} {direction} {partition}: {start} -> {end}")

print()
for miss in misses:
    print(miss)
if reasons:
    print(f"grade {args.grade}: not judged")
    sys.exit(2)
print(f"grade {args.grade}: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
