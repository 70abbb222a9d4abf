#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the table of a release's port cells and pin wiring from its final DEF.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


# DEF SECTIONS
# Each statement of PINS, COMPONENTS and NETS, by name.
def read_sections(path):
    sections = {"PINS": {}, "COMPONENTS": {}, "NETS": {}}
    section = None
    name = None
    lines = []
    units = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            units = int(found.group(1))
        head = re.match(r"^(PINS|COMPONENTS|NETS|SPECIALNETS) \d+ ;", line)
        if head:
            section = head.group(1) if head.group(1) in sections else None
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        start = re.match(r"^\s+- (\S+)", line)
        if start and not lines:
            name = start.group(1)
        lines.append(line.strip())
        if line.rstrip().endswith(";"):
            sections[section][name] = " ".join(lines)
            lines = []
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return units, sections


# WIRING
# A routed net's statements, each split into the two-point segments, patches
# and vias that the router writes, with the rule of a net that has one.
def wiring(text, net):
    routed = re.search(r"\+ ROUTED (.*?)(?: \+ [A-Z]+ .*)? ;$", text)
    if not routed:
        return []
    items = []
    for statement in re.split(r"\s+NEW\s+", routed.group(1)):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        rule = "default"
        if tokens and tokens[0] == "TAPER":
            rule = "taper"
            tokens.pop(0)
        if tokens and tokens[0] in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL", "SHAPE"):
            sys.exit(f"net {net}: {tokens[0]} is not read")
        points = []
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                close = tokens.index(")")
                values, tokens = tokens[:close], tokens[close + 1:]
                if len(values) != 2:
                    sys.exit(f"net {net}: a point with an extension is not read")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                close = tokens.index(")")
                box = [int(value) for value in tokens[1:close]]
                tokens = tokens[close + 1:]
                if len(points) != 1 or len(box) != 4:
                    sys.exit(f"net {net}: patch not after one point")
                items.append(["rect", layer, rule, *points[0], *box])
                points = []
            else:
                if not points:
                    sys.exit(f"net {net}: via {token} without a point")
                if len(points) > 1:
                    items.extend(["path", layer, rule, *a, *b] for a, b in zip(points, points[1:]))
                items.append(["via", layer, rule, *points[-1], token])
                points = []
        if len(points) > 1:
            items.extend(["path", layer, rule, *a, *b] for a, b in zip(points, points[1:]))
        elif points:
            sys.exit(f"net {net}: lone point on {layer}")
    return items


units, sections = read_sections(args.def_path)
rows = []
for pin, text in sections["PINS"].items():
    if "+ SPECIAL" in text:
        continue
    net = re.search(r"\+ NET (\S+)", text).group(1)
    if net not in sections["NETS"]:
        sys.exit(f"pin {pin}: net {net} not in NETS")
    net_text = sections["NETS"][net]
    connections = re.findall(r"\( (\S+) (\S+) \)", net_text.split(" + ")[0])
    cells = [(inst, cell_pin) for inst, cell_pin in connections if inst != "PIN"]
    if len(cells) != 1:
        sys.exit(f"pin {pin}: {len(cells)} cells on net {net}, not one")
    inst, cell_pin = cells[0]
    component = re.match(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", sections["COMPONENTS"][inst])
    if not component:
        sys.exit(f"pin {pin}: cell {inst} not placed")
    master, x, y, orient = component.groups()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", net_text)
    rows.append(["cell", pin, inst, cell_pin, master, x, y, orient, rule.group(1) if rule else "default"])
    rows.extend([item[0], pin, *item[1:]] for item in wiring(net_text, net))

cells = sum(1 for row in rows if row[0] == "cell")
if cells == 0:
    sys.exit(f"{args.def_path}: no signal pins")
with open(args.out, "w") as out:
    out.write(f"# Generated by scripts/port_cells/table.py from the final DEF of slowtime in release {args.release}\n")
    out.write(f"# (commit {args.commit}): the port cell of each pin and the wiring of the pin's net. To regenerate,\n")
    out.write(f"# rebuild release {args.release} as the README says (Rebuilding a release), then run\n")
    out.write(f"#   python3 scripts/port_cells/table.py --def BUILD/slowtime/final.def --release {args.release} "
              f"--commit {args.commit} --out {args.out}\n")
    out.write(f"# Coordinates in DEF units ({units} a micron). Rows:\n")
    out.write("#   cell PIN INSTANCE CELL_PIN MASTER X Y ORIENT NET_RULE\n")
    out.write("#   path PIN LAYER RULE X1 Y1 X2 Y2\n")
    out.write("#   rect PIN LAYER RULE X Y DX1 DY1 DX2 DY2\n")
    out.write("#   via  PIN LAYER RULE X Y VIA\n")
    for row in rows:
        out.write("\t".join(str(value) for value in row) + "\n")
print(f"{args.out}: {cells} port cells, {len(rows) - cells} wiring rows")
