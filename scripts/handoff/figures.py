#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import chains  # noqa: E402
from check_pins import read_lef  # noqa: E402

GENERATOR = "scripts/handoff/figures.py"
MODES = ("func", "shift")
ROLES = ("slow", "typ", "fast")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
ROLE_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}

# check-handoff leaves these out in func, where they are bounded and not clocked
BOUNDED = {"func": {"core_rst_n", "host_rst_n"}, "shift": set()}

# Current of the whole block at the grid's sizing activity (Floorplan note, Power grid)
SIZING_MA = 314.0


def table(header, rows, caption=""):
    lines = [f".. list-table:: {caption}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def um(value):
    return f"{value / 1000:.2f}"


def span(values, digits=3, signed=True):
    if not values:
        return "none"
    form = f"{{:+.{digits}f}}" if signed else f"{{:.{digits}f}}"
    low, high = min(values), max(values)
    return form.format(low) if low == high else f"{form.format(low)} to {form.format(high)}"


def need(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"{path}: missing")
    return path


class Build:
    def __init__(self, folder, top, partition, grade, signoff_run, handoff_run):
        self.folder = Path(folder)
        self.top = top
        self.partition = partition
        self.grade = grade
        self.views = f"{top}_{grade}mhz"
        self.handoff = self.folder / "handoff"
        self.check = self.folder / "handoff_work" / "check"
        manifest = json.loads(need(self.handoff / "manifest.json").read_text())
        self.commit = manifest["commit"][:7]
        self.signoff_run = f"{signoff_run}, commit {self.commit}"
        self.handoff_run = handoff_run
        # The 125 MHz sign-off runs are named after the level, the others after the level and grade.
        self.runs = {level: self.folder / "signoff" / (level if grade == "125" else f"{level}_{grade}") for level in (top, partition)}
        self.reports = {level: json.loads(need(folder / "report.json").read_text()) for level, folder in self.runs.items()}
        for level, report in self.reports.items():
            if report.get("top") != level:
                sys.exit(f"{level}: the sign-off report is of {report.get('top')}")

    def figure(self, level, check, name):
        figures = self.reports[level]["checks"][check]["figures"]
        if name not in figures:
            sys.exit(f"{level}: no figure {name} in the sign-off check {check}")
        return figures[name]["value"]

    def item(self, level, check, name):
        for item in self.reports[level]["checks"][check]["items"]:
            if item["name"] == name:
                return item["text"]
        sys.exit(f"{level}: no item {name} in the sign-off check {check}")


# PINS BY GROUP
def pin_groups(build, outline, pins):
    width, height = outline[2], outline[3]
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, rect = pin["rects"][0]
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        gaps = {"north": height - rect[3], "south": rect[1], "west": rect[0], "east": width - rect[2]}
        edge = min(gaps, key=gaps.get)
        group = re.sub(r"^(rfft\d)_.*", r"\1_*", re.sub(r"\[\d+\]$", "", name))
        groups[(edge, group, layer, pin["direction"].lower())].append(x if edge in ("north", "south") else y)
    rows = []
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    for (edge, group, layer, direction), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        places.sort()
        axis = "x" if edge in ("north", "south") else "y"
        where = um(places[0]) if len(places) == 1 else f"{um(places[0])} to {um(places[-1])}"
        steps = sorted({b - a for a, b in zip(places, places[1:])})
        pitch = "" if not steps else (um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}")
        rows.append([edge, f"``{group}``", direction, str(len(places)), layer, f"{axis} = {where}", pitch])
    caption = f"Signal pins of the abstract ({build.handoff_run}, commit {build.commit})"
    return table(["edge", "pins", "direction", "count", "layer", "centre (um)", "pitch (um)"], rows, caption)


# SUPPLY STRAPS
def full_straps(outline, pin):
    return sorted({rect for layer, rect in pin["rects"] if rect[0] <= 0 and rect[2] >= outline[2]}, key=lambda rect: rect[1])


def supply_straps(build, outline, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        full = full_straps(outline, pin)
        other = len(pin["rects"]) - len(full)
        layers = sorted({layer for layer, _ in pin["rects"]})
        heights = sorted({rect[3] - rect[1] for rect in full})
        pitch = sorted({b[1] - a[1] for a, b in zip(full, full[1:])})
        rows.append([f"``{name}``", "/".join(layers), str(len(full)), "/".join(um(h) for h in heights),
                     f"{um(full[0][1])} to {um(full[-1][3])}" if full else "", "/".join(um(p) for p in pitch), str(other)])
    caption = f"Supply pins of the abstract ({build.handoff_run}, commit {build.commit})"
    return table(["net", "layer", "straps across the die", "width (um)", "y span (um)", "pitch (um)", "other shapes"], rows, caption)


# CURRENT PER STRAP
def source_boxes(script):
    # The IR step writes the feed points of power.sources as boxes in database units.
    line = next((line for line in script.read_text().splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        sys.exit(f"{script}: no feed points")
    return [(layer, tuple(int(value) / 1000 for value in box))
            for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]


def inside(layer, x, y, box):
    return layer == box[0] and box[1][0] <= x <= box[1][2] and box[1][1] <= y <= box[1][3]


def feed_currents(folder, net):
    """Current that leaves each feed box of a net, in mA."""
    boxes = source_boxes(need(folder / f"{net}.tcl"))
    fed = [0.0] * len(boxes)
    with open(need(folder / f"{net}.current.csv")) as handle:
        for row in csv.DictReader(handle):
            ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                    (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
            for index, box in enumerate(boxes):
                if inside(*ends[0], box) != inside(*ends[1], box):
                    fed[index] += float(row["Current"]) * 1000
    figures = report_figures(folder / f"{net}.log")
    return boxes, fed, figures["Total power"], figures["Maximum current"] * 1000


def report_figures(log):
    found = dict(re.findall(r"^(Total power|Supply voltage|Maximum current)\s*:\s*([-0-9.eE+]+)", need(log).read_text(), re.M))
    if len(found) != 3:
        sys.exit(f"{log}: no power, supply or maximum current")
    return {name: float(value) for name, value in found.items()}


def strap_currents(build, outline, pins):
    folder = build.runs[build.top] / "ir"
    rows = []
    volts = max(report_figures(folder / f"{name}.log")["Supply voltage"]
                for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = full_straps(outline, pin)
        boxes, fed, power, largest = feed_currents(folder, name)
        drawn = power / volts * 1000
        per_strap = [0.0] * len(straps)
        ends = []
        for box, current in zip(boxes, fed):
            centre = (box[1][1] + box[1][3]) / 2 * 1000
            owner = [index for index, rect in enumerate(straps) if rect[1] <= centre <= rect[3]]
            if len(owner) != 1:
                sys.exit(f"{name}: feed box {box} lies on {len(owner)} straps")
            per_strap[owner[0]] += current
            ends.append(current)
        total = sum(per_strap)
        if abs(total - drawn) > 0.02 * drawn:
            sys.exit(f"{name}: the feeds give {total:.2f} mA, the run draws {drawn:.2f} mA")
        share = max(per_strap) / total
        rows.append([f"``{name}``", str(len(straps)), f"{total:.1f}", f"{min(per_strap):.2f} to {max(per_strap):.2f}",
                     f"{total / len(straps):.2f}", f"{max(ends):.2f}", f"{largest:.2f}", f"{share * SIZING_MA:.1f}"])
    caption = f"Current per TopMetal2 strap, mA (sign-off IR step of {build.signoff_run})"
    return table(["net", "straps", "fed in all", "per strap, both ends", "even split", "largest at one end",
                  "largest in any grid segment", f"largest strap at {SIZING_MA:.0f} mA in all, same shares (estimate)"], rows, caption)


# IR DROP
def ir_drop(build):
    rows = []
    drops = {}
    for level, share, budget in ((build.partition, "inside a partition", None),
                                 (build.top, "top grid, fed at both ends of every TopMetal2 strap", None)):
        row = [share]
        for net in ("VDD", "VSS"):
            text = build.item(level, "ir", f"drop/{net}")
            found = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", text)
            if found is None:
                sys.exit(f"{level}: can't read the drop of {net}: {text}")
            drops[(level, net)] = (float(found.group(1)), float(found.group(3)))
            budget = found.group(2)
            row.append(f"{float(found.group(1)):.2f}% ({float(found.group(3)):.2f} mV)")
        rows.append([row[0], f"{budget}%"] + row[1:] + [build.signoff_run])
    both = ["both levels added", "3%"]
    for net in ("VDD", "VSS"):
        percent = drops[(build.partition, net)][0] + drops[(build.top, net)][0]
        volts = drops[(build.partition, net)][1] + drops[(build.top, net)][1]
        both.append(f"{percent:.2f}% ({volts:.2f} mV)")
    rows.append(both + [f"{build.signoff_run}, worst drops of both levels added"])
    return table(["share", "budget", "VDD", "VSS", "from"], rows, "Static IR drop per rail")


# CLOCK ENTRY
def read_rows(path):
    with open(need(path)) as handle:
        return list(csv.DictReader(handle))


def clock_entry(build):
    offsets = {role: {row["clock"]: row for row in read_rows(build.check / f"{build.views}_func_{role}.offsets.csv")} for role in ("slow", "fast")}
    rows = []

    def arrival(level, clock):
        return [f"{build.figure(level, 'clocks', f'clock_arrival_{clock}_func_{CORNERS[role]}_ns'):.3f}" for role in ("slow", "fast")]

    rows.append(["``core_clk``, mean arrival at the top's registers"] + arrival(build.top, "core_clk") + [build.signoff_run])
    rows.append(["``core_clk``, reference register of the port budgets, early and late"]
                + [f"{float(offsets[role]['core_clk']['early_ns']):.3f}, {float(offsets[role]['core_clk']['late_ns']):.3f}" for role in ("slow", "fast")]
                + [f"{build.handoff_run} (check of the models)"])
    pins = {}
    for role in ("slow", "fast"):
        path = build.check / f"{build.views}_func_{role}.partition_clocks.csv"
        found = [row for row in read_rows(path) if row["clock"] == "core_clk"] if path.is_file() else []
        pins[role] = (span([float(row["early_ns"]) for row in found] + [float(row["late_ns"]) for row in found], signed=False)
                      if found else "not in the check's outputs")
    rows.append(["``core_clk`` at the partitions' clock pins, early to late", pins["slow"], pins["fast"],
                 f"{build.handoff_run} (check of the models)"])
    rows.append(["latency inside a partition, mean arrival at its registers"] + arrival(build.partition, "core_clk") + [build.signoff_run])
    views = [tree_path(build.folder / build.partition / f"{build.partition}_{role}.lib", "core_clk")[1] for role in ("slow", "fast")]
    rows.append(["latency inside a partition, its view's ``max_clock_tree_path`` at the sharpest edge"]
                + [f"{float(value):.3f}" for value in views] + [f"partition views of {build.signoff_run}"])
    rows.append(["``host_clk``, mean arrival at the top's registers"] + arrival(build.top, "host_clk") + [build.signoff_run])
    return table(["figure (ns)", "slow", "fast", "from"], rows, "Clock insertion delay")


# CLOCK TREE PATHS OF THE MODELS
def tree_path(lib, clock):
    text = need(lib).read_text()
    head = re.search(rf'pin\("{clock}"\)\s*\{{', text)
    if head is None:
        return "", ""
    block = text[head.end():text.find('pin("', head.end())]
    values = []
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{{\s*values\(\"([-0-9.eE]+)", block)
        values.append(found.group(1) if found else "")
    return values


def tree_paths(build):
    rows = []
    for role in ROLES:
        lib = build.handoff / "lib" / f"{build.views}_func_{role}.lib"
        for clock in ("core_clk", "host_clk"):
            low, high = tree_path(lib, clock)
            if not low or not high:
                sys.exit(f"{lib}: no clock tree path of {clock}")
            rows.append([f"``{lib.name}``", f"``{clock}``", f"{float(low):.3f}", f"{float(high):.3f}"])
    caption = f"Clock tree paths of the block's models at the sharpest edge ({build.handoff_run}, commit {build.commit})"
    return table(["model", "clock", "min_clock_tree_path (ns)", "max_clock_tree_path (ns)"], rows, caption)


# MODELS AGAINST THE BLOCK
def slacks(path):
    return {row["port"]: row for row in read_rows(path)}


def gaps(block, other, skip):
    found = defaultdict(list)
    for port, row in block.items():
        if port in skip or port not in other:
            continue
        for check in ("setup", "hold"):
            own, seen = row[f"{check}_ns"], other[port][f"{check}_ns"]
            if own and seen:
                found[(row["direction"], check)].append(float(seen) - float(own))
    return found


def model_accuracy(build):
    rows = []
    for mode in MODES:
        for role in ROLES:
            stem = build.check / f"{build.views}_{mode}_{role}"
            block = slacks(f"{stem}.block.csv")
            model = gaps(block, slacks(f"{stem}.model.csv"), BOUNDED[mode])
            written = gaps(block, slacks(f"{stem}.written.csv"), set())
            if not model or not written:
                sys.exit(f"{stem}: no port was compared")
            largest = max(abs(gap) for values in written.values() for gap in values)
            rows.append([f"{mode}, {ROLE_NAMES[role]}"] + [span(model[(direction, check)])
                         for direction in ("in", "out") for check in ("setup", "hold")] + [f"{largest:.3f}"])
    caption = f"Model slack minus block slack, ns ({build.handoff_run}, commit {build.commit})"
    return table(["mode, corner", "inputs, setup", "inputs, hold", "outputs, setup", "outputs, hold",
                  "written SDC against committed files, largest gap"], rows, caption)


# SCAN CHAINS
def scan_chains(build):
    netlists = [build.handoff / "verilog" / f"{build.top}.v", build.handoff / "verilog" / f"{build.partition}.v"]
    modules = chains.parse([need(path) for path in netlists])
    top = modules[build.top]
    partitions = {name for name, (cell, *_) in top.instances.items() if cell == build.partition}
    traced = []
    for index in range(len(top.bits("scan_in"))):
        flops, start, inverted = chains.trace(modules, build.top, f"scan_out[{index}]")
        if start != f"scan_in[{index}]":
            sys.exit(f"chain {index} starts at {start}")
        owner = flops[0][0].lstrip("\\").split(".")[0].split("/")[0] if flops else ""
        traced.append((index, owner, len(flops), inverted))
    rows = []
    inner = [chain for chain in traced if chain[1] in partitions]
    if inner:
        owners = sorted({chain[1] for chain in inner})
        rows.append([f"{inner[0][0]} to {inner[-1][0]}", f"{len(inner) // len(owners)} in each of ``{owners[0]}`` to ``{owners[-1]}``",
                     " and ".join(str(length) for length in sorted({chain[2] for chain in inner})),
                     "yes" if any(chain[3] for chain in inner) else "no"])
    for index, owner, length, inverted in traced:
        if owner not in partitions:
            rows.append([str(index), f"``{owner}``", f"{length:,}", "yes" if inverted else "no"])
    caption = f"Scan chains traced in the shipped netlists ({build.handoff_run}, commit {build.commit})"
    return table(["chains", "first flop in", "flops", "inverted"], rows, caption)


# GENERATED SECTIONS
def sections(build):
    outline, pins = read_lef(need(build.handoff / "lef" / f"{build.top}.lef"))
    return {
        "pins": pin_groups(build, outline, pins),
        "straps": supply_straps(build, outline, pins),
        "currents": strap_currents(build, outline, pins),
        "ir": ir_drop(build),
        "clocks": clock_entry(build),
        "tree_paths": tree_paths(build),
        "models": model_accuracy(build),
        "scan": scan_chains(build),
    }


def rewrite(path, generated):
    text = Path(path).read_text()
    pattern = re.compile(r"^\.\. BEGIN GENERATED (\w+)[^\n]*\n(.*?)^\.\. END GENERATED \1\n", re.M | re.S)
    seen = []

    def replace(match):
        name = match.group(1)
        if name not in generated:
            sys.exit(f"{path}: no generator for the section {name}")
        seen.append(name)
        return f".. BEGIN GENERATED {name}, by {GENERATOR}\n\n{generated[name]}\n.. END GENERATED {name}\n"

    text = pattern.sub(replace, text)
    missing = sorted(set(generated) - set(seen))
    if missing:
        sys.exit(f"{path}: no section for {', '.join(missing)}")
    Path(path).write_text(text)
    print(f"{path}: {len(seen)} sections written")


EXAMPLE = """example, from the repository root after make signoff, make handoff and make check-handoff:

    python3 scripts/handoff/figures.py --build build --doc doc/integration.rst \\
        --signoff-run "whole sign-off 2" --handoff-run "hand-off 2"

Every section of the notes between ".. BEGIN GENERATED NAME" and ".. END GENERATED NAME"
is rewritten. Without --doc the tables are printed.
"""


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes, from a build folder",
                                     formatter_class=argparse.RawDescriptionHelpFormatter, epilog=EXAMPLE)
    parser.add_argument("--build", default="build")
    parser.add_argument("--doc", help="notes whose generated sections are rewritten")
    parser.add_argument("--signoff-run", required=True, help="name of the sign-off run whose reports the build holds")
    parser.add_argument("--handoff-run", required=True, help="name of the hand-off run whose folder and checks the build holds")
    parser.add_argument("--top", default="slowtime")
    parser.add_argument("--partition", default="rx_channel")
    parser.add_argument("--grade", choices=("125", "140"), default="125", help="the grade whose models, checks and sign-off runs the tables give")
    args = parser.parse_args()

    build = Build(args.build, args.top, args.partition, args.grade, args.signoff_run, args.handoff_run)
    generated = sections(build)
    if args.doc:
        rewrite(args.doc, generated)
    else:
        for name, text in generated.items():
            print(f".. {name}\n\n{text}")


if __name__ == "__main__":
    main()
