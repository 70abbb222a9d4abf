#!/usr/bin/env python3
"""Worst top delay to each partition pin group, against the partition's budget for the group."""
import csv
import re
import sys

# Pin groups and the partition's budgets (constraints/rx_channel_func.sdc)
GROUPS = [
    ("rfft_* inputs", r"rfft_", "input", 4.5),
    ("rfft_ready", r"rfft_ready$", "output", 4.4),
    ("north inputs", r"(seq_code|cfg_|peak_ready)", "input", 3.3),
    ("north outputs", r"(peak_|stat_)", "output", 3.7),
    ("scan_in", r"scan_in", "input", 5.8),
    ("scan_out", r"scan_out", "output", 5.7),
    ("core_rst_n", r"core_rst_n$", "input", 3.0),
]

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows:
    sys.exit(f"{sys.argv[1]}: no rows")
failed = False
unread = sorted({re.sub(r"\[\d+\]", "", row["port"]) for row in rows if row["outside_ns"] == "unread"})
print(f"{'pins':16} {'worst top delay':>16} {'budget':>7} {'margin':>7}  worst pin")
for name, pattern, direction, budget in GROUPS:
    found = [row for row in rows if row["direction"] == direction and re.match(pattern, row["port"])
             and row["outside_ns"] != "unread"]
    if not found:
        print(f"{name}: no pin measured")
        failed = True
        continue
    worst = max(found, key=lambda row: float(row["outside_ns"]))
    delay = float(worst["outside_ns"])
    failed |= delay > budget
    print(f"{name:16} {delay:16.3f} {budget:7.1f} {budget - delay:7.3f}  {worst['partition']}/{worst['port']}")
print("read by no top register: " + (", ".join(unread) if unread else "none"))
print("port delays: " + ("FAIL, a group exceeds its budget" if failed else "PASS"))
sys.exit(1 if failed else 0)
