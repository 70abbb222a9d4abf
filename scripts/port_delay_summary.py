#!/usr/bin/env python3
"""Top delay to each partition pin against the partition's budget for its group in its SDC."""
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


# A check that cannot judge every pin exits with 2 and never prints its summary line, so that CI
# cannot take it for a listed miss.
def cannot_judge(reasons):
    for reason in reasons:
        print(reason)
    print("port delays: not judged")
    sys.exit(2)


def budget(target, direction):
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    try:
        lines = open(SDC).readlines()
    except OSError as error:
        cannot_judge([f"{SDC}: {error.strerror}"])
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] == command and "-max" in words and line.rstrip().endswith(target):
            return float(words[words.index("-max") + 1])
    cannot_judge([f"{SDC}: no {command} -max for {target}"])


def read_delays(path):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        cannot_judge([f"{path}: {error.strerror}"])
    if not rows:
        cannot_judge([f"{path}: no rows"])
    problems = []
    for number, row in enumerate(rows, start=2):
        if any(row.get(column) in (None, "") for column in ("partition", "port", "direction", "outside_ns")):
            problems.append(f"{path}:{number}: unreadable row {row}")
            continue
        if row["direction"] == "output" and row["outside_ns"] == "unread":
            row["delay"] = None
            continue
        try:
            row["delay"] = float(row["outside_ns"])
        except ValueError:
            problems.append(f"{path}:{number}: unreadable delay '{row['outside_ns']}' of {row['port']}")
    if problems:
        cannot_judge(problems)
    return rows


rows = read_delays(sys.argv[1])
unread = sorted({re.sub(r"\[\d+\]", "", row["port"]) for row in rows if row["delay"] is None})
grouped = set()
misses = []
unmeasured = []
print(f"{'pins':16} {'worst top delay':>16} {'budget':>7} {'margin':>7}  worst pin")
for name, pattern, direction, target in GROUPS:
    limit = budget(target, direction)
    found = [row for row in rows if row["direction"] == direction and re.match(pattern, row["port"])
             and row["delay"] is not None]
    grouped.update(id(row) for row in found)
    if not found:
        unmeasured.append(f"{name}: no pin measured")
        continue
    worst = max(found, key=lambda row: row["delay"])
    print(f"{name:16} {worst['delay']:16.3f} {limit:7.1f} {limit - worst['delay']:7.3f}  "
          f"{worst['partition']}/{worst['port']}")
    for row in sorted(found, key=lambda row: -row["delay"]):
        if row["delay"] > limit:
            misses.append(f"MISS {row['partition']}/{row['port']} {row['delay']:.3f} "
                          f"over the {name} budget of {limit:.1f} ns")
print("read by no top register: " + (", ".join(unread) if unread else "none"))

outside = [f"{row['partition']}/{row['port']}: measured {row['direction']} in no pin group" for row in rows
           if row["delay"] is not None and id(row) not in grouped]
if unmeasured or outside:
    cannot_judge(unmeasured + outside)

for miss in misses:
    print(miss)
print("port delays: " + (f"FAIL ({len(misses)} misses)" if misses else "PASS"))
sys.exit(1 if misses else 0)
