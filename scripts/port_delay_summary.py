#!/usr/bin/env python3
"""Worst top delay to each partition pin group, against the partition's budget for the group in its SDC."""
import csv
import re
import sys

# Pin groups, each with the variable or port that the partition's SDC gives its budget under
GROUPS = [
    ("rfft_* inputs", r"rfft_", "input", "$south_inputs"),
    ("rfft_ready", r"rfft_ready$", "output", "[get_ports rfft_ready]"),
    ("north inputs", r"(seq_code|cfg_|peak_ready)", "input", "$north_inputs"),
    ("north outputs", r"(peak_|stat_)", "output", "$north_outputs"),
    ("scan_in", r"scan_in", "input", "[get_ports {scan_in[*]}]"),
    ("scan_out", r"scan_out", "output", "[get_ports {scan_out[*]}]"),
    ("core_rst_n", r"core_rst_n$", "input", "[get_ports core_rst_n]"),
]
SDC = "constraints/rx_channel_func.sdc"


def budget(target, direction):
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    for line in open(SDC):
        words = line.split()
        if len(words) >= 4 and words[0] == command and "-max" in words and line.rstrip().endswith(target):
            return float(words[words.index("-max") + 1])
    sys.exit(f"{SDC}: no {command} -max for {target}")


rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows:
    sys.exit(f"{sys.argv[1]}: no rows")
failed = False
unread = sorted({re.sub(r"\[\d+\]", "", row["port"]) for row in rows if row["outside_ns"] == "unread"})
print(f"{'pins':16} {'worst top delay':>16} {'budget':>7} {'margin':>7}  worst pin")
for name, pattern, direction, target in GROUPS:
    limit = budget(target, direction)
    found = [row for row in rows if row["direction"] == direction and re.match(pattern, row["port"])
             and row["outside_ns"] != "unread"]
    if not found:
        print(f"{name}: no pin measured")
        failed = True
        continue
    worst = max(found, key=lambda row: float(row["outside_ns"]))
    delay = float(worst["outside_ns"])
    failed |= delay > limit
    print(f"{name:16} {delay:16.3f} {limit:7.1f} {limit - delay:7.3f}  {worst['partition']}/{worst['port']}")
print("read by no top register: " + (", ".join(unread) if unread else "none"))
print("port delays: " + ("FAIL, a group exceeds its budget" if failed else "PASS"))
sys.exit(1 if failed else 0)
