#!/usr/bin/env python3
import argparse
import re
import sys

NOT_RULES = {"DeadEnd"}

parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="violation report of the edited layout")
parser.add_argument("--def", dest="def_path", required=True, help="edited DEF")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--reach", type=float, default=1.0, help="um from a violation to a spare's outline")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' outlines")
parser.add_argument("--avoid", required=True, help="list of avoided spares, added to")
args = parser.parse_args()

try:
    report = open(args.drc).read()
    text = open(args.def_path).read()
except OSError as error:
    sys.exit(f"avoid spares: {error}")
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

violations = []
for match in re.finditer(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", report):
    kind = match.group(1).strip()
    if kind not in NOT_RULES:
        violations.append((kind, match.group(2), [float(value) for value in match.groups()[2:]]))
if report.count("violation type:") != len(violations) + sum(report.count(f"violation type: {kind}") for kind in NOT_RULES):
    sys.exit(f"avoid spares: unread violations in {args.drc}")

sizes = {}
for path in args.lef:
    try:
        lef = open(path).read()
    except OSError as error:
        sys.exit(f"avoid spares: {error}")
    for match in re.finditer(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

spares = []
for match in re.finditer(rf"^\s*- ({re.escape(args.prefix)}\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"avoid spares: no LEF size of {master}")
    width, height = sizes[master]
    x, y = int(x) / scale, int(y) / scale
    spares.append((name, (x, y, x + width, y + height)))

members = {}
for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", text[text.index("\nNETS "):], re.M):
    members[match.group(1).replace("\\", "")] = set(re.findall(r"\( (\S+) \S+ \)", match.group(2)))

try:
    known = {line.strip() for line in open(args.avoid) if line.strip()}
except FileNotFoundError:
    known = set()
added = []
for kind, sources, (x1, y1, x2, y2) in violations:
    near = [name for name, (a, b, c, d) in spares
            if a - args.reach <= x2 and x1 <= c + args.reach and b - args.reach <= y2 and y1 <= d + args.reach
            and not re.search(r"_tie(hi|lo)_", name)]
    on_nets = set()
    for net in re.findall(r"net:(\S+)", sources):
        on_nets |= members.get(net.replace("\\", ""), set())
    near = [name for name in near if name in on_nets] or near
    print(f"{kind} {sources.strip()} at ({x1:.2f}, {y1:.2f}): {', '.join(near) or 'no spare near'}")
    added.extend(name for name in near if name not in known and name not in added)
with open(args.avoid, "a") as out:
    for name in added:
        out.write(name + "\n")
print(f"avoid spares: {len(violations)} violations, {len(added)} spares added to {args.avoid}")
# 0: clean, 3: spares added for another round, 1: violations that no spare explains
if not violations:
    sys.exit(0)
sys.exit(3 if added else 1)
