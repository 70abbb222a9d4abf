#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets,
and the routed DEFs to the partition's utilization and the partitions' own
signal layers."""
import fnmatch
import os
import re
import sys
from collections import defaultdict

MANUFACTURING_GRID = 0.005
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOP = "sg13g2_sdfrbp*"
PLAIN_FLOP = "sg13g2_dfrbp*"
PARTITION_MASTER = "rx_channel"
PARTITION_CHANNEL = 10.08
PARTITION_SCAN_WIDTH = 4
# A Liberty pin lumps the net behind it. 790 um of routed wire there read
# 0.055 ns late through a model at the slow corner, and the error grows with
# the square of the length, so 200 um keeps it near 0.004 ns.
INPUT_WIRE_LIMIT = 200.0        # um, input pin to each cell on its net
VIA_HALF_SIZE = 0.15            # um, cut and enclosure of Via1 to Via4 and TopVia1

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(level, script="setup"):
    """The literal `set name value` lines of one of a level's scripts."""
    values = {}
    text = open(f"flow/{level}/{script}.tcl").read()
    for name, value in re.findall(r"^[ \t]*set[ \t]+(\w+)[ \t]+(\{[^}]*\}|\S+)", text, re.M):
        values[name] = " ".join(value.strip("{}").split())
    return values


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(v) / self.dbu for v in die]
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(n), int(step) / self.dbu)
                     for x, y, n, step in re.findall(
                         r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             body, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                    "orient": orient}
            else:
                name, master = body.split()[1:3]
                self.components[unescape(name)] = {"master": master, "status": "UNPLACED"}
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = body.split()[1]
            pin = {"net": re.search(r"\+ NET (\S+)", body).group(1),
                   "use": (re.search(r"\+ USE (\S+)", body) or [None, "SIGNAL"])[1],
                   "direction": (re.search(r"\+ DIRECTION (\S+)", body) or [None, "INPUT"])[1],
                   "shapes": []}
            for port in re.split(r"\+ PORT", body):
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", port)
                if not place:
                    continue
                x, y = (int(v) for v in place.groups())
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    pin["shapes"].append((layer, (x + (int(x1) + int(x2)) / 2) / self.dbu,
                                          (y + (int(y1) + int(y2)) / 2) / self.dbu))
            self.pins.setdefault(unescape(name), []).append(pin)
        self.nets = {}
        self.inst_pins = defaultdict(dict)
        self.wire_layers = defaultdict(set)
        for body in self.section(text, "NETS"):
            name = unescape(body.split()[1])
            head = body.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for inst, pin in self.nets[name]:
                self.inst_pins[inst][pin] = name
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
                self.wire_layers[name].add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def lef_pin_x(path, macro):
    """Centre x of each signal pin of a macro, from the first shape of its first port."""
    text = open(path).read()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}", text, re.S).group(1)
    centres = {}
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin)
        if rect:
            centres[name] = (float(rect.group(1)) + float(rect.group(3))) / 2
    return centres


def macro_box(design, name, sizes):
    component = design.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("N", "S", "FN", "FS"):
        return component["x"], component["y"], component["x"] + width, component["y"] + height
    return component["x"], component["y"], component["x"] + height, component["y"] + width


def cell_area(master, areas):
    return areas.get(master, 0.0)


def stdcell_sizes():
    import os
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes = {}
    # Each MACRO block from its first line, since the header names MACRO too.
    for macro, width, height in re.findall(r"^MACRO (\S+)\n(?:(?!^END).*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)",
                                           open(path).read(), re.M):
        sizes[macro] = float(width) * float(height)
    return sizes


def kit_macro_lef(master):
    import os
    for folder in (os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef"),
                   os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")):
        path = os.path.join(folder, master + ".lef")
        if os.path.exists(path):
            return path
    raise FileNotFoundError(master)


# UTILIZATION AND KEEP-OUTS

def check_utilization(design, sizes, limit):
    areas = stdcell_sizes()
    x1, y1, x2, y2 = design.die
    core = (x2 - x1) * (y2 - y1)
    macros = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                 for c in design.components.values() if c["master"] in sizes)
    cells = sum(cell_area(c["master"], areas) for c in design.components.values()
                if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100.0 * (macros + cells) / core
    print(f"utilization {utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2)")
    check(utilization <= limit, f"utilization {utilization:.2f}% over {limit}%")
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")


def check_keepouts(design, boxes, halo_x, halo_y):
    areas = stdcell_sizes()
    intruders = []
    for name, component in design.components.items():
        if component["master"] not in areas or component["status"] == "UNPLACED":
            continue
        x, y = component["x"], component["y"]
        for macro, (x1, y1, x2, y2) in boxes.items():
            if x1 - halo_x < x + 0.01 < x2 + halo_x and y1 - halo_y < y + 0.01 < y2 + halo_y:
                intruders.append((name, macro))
    check(not intruders, f"{len(intruders)} cells inside a macro keep-out, such as {intruders[:3]}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(not overlap, f"macros {first} and {second} overlap")


def check_macro_grid(design, names):
    for name in names:
        component = design.components[name]
        check(component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}, not fixed")
        check(on_grid(component["x"], MANUFACTURING_GRID) and on_grid(component["y"], MANUFACTURING_GRID),
              f"{name} off the manufacturing grid")
        check(on_grid(component["x"], SITE_WIDTH), f"{name} x {component['x']} off the site grid")
        check(on_grid(component["y"], ROW_HEIGHT), f"{name} y {component['y']} off the row grid")


# PINS

def pin_edge(design, name):
    x1, y1, x2, y2 = design.die
    layer, x, y = design.pins[name][0]["shapes"][0]
    distances = {"south": y - y1, "north": y2 - y, "west": x - x1, "east": x2 - x}
    return min(distances, key=distances.get), layer, x, y


def signal_pins(design):
    return sorted(name for name, pins in design.pins.items() if pins[0]["use"] == "SIGNAL")


def check_supply_pins(design, layer):
    for net in ("VDD", "VSS"):
        pins = [pin for name, group in design.pins.items() for pin in group if pin["net"] == net]
        check(pins, f"no {net} pin")
        layers = {shape[0] for pin in pins for shape in pin["shapes"]}
        check(layers == {layer}, f"{net} pins on {sorted(layers)}, not {layer}")


def check_routing_layers(design, setup):
    check(setup.get("signal_layers") == "Metal1-Metal5",
          f"signal layers set to {setup.get('signal_layers')}, not Metal1-Metal5")
    for net, layers in design.wire_layers.items():
        high = layers - set(SIGNAL_LAYERS)
        if high:
            check(False, f"net {net} routed on {sorted(high)}")
            break


# SCAN CHAINS

def sinks(design, net, depth=0):
    """Pins that a net reaches, through the buffers and inverters that repair added."""
    found = []
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get("master", "")
        if master.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A" and depth < 16:
            output = design.inst_pins[inst].get("X") or design.inst_pins[inst].get("Y")
            if output:
                found += sinks(design, output, depth + 1)
        else:
            found.append((inst, pin))
    return found


def retimed(design, net, flop):
    """The Q net of the named retiming flop when the net reaches its D pin and nothing else, else None."""
    found = [(inst, pin) for inst, pin in sinks(design, net)
             if inst != "PIN" and not inst.startswith("u_channel") and pin not in ("X", "Y", "Q")]
    if len(found) != 1 or found[0][1] != "D" or not found[0][0].startswith(flop):
        return None
    return design.inst_pins[found[0][0]].get("Q")


def scan_loads(design, net, depth=0):
    """SCD pins and ports that a net reaches, through the buffers and inverters that repair added."""
    loads = []
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get("master", "")
        if pin == "SCD":
            loads.append(inst)
        elif inst == "PIN":
            loads.append(("PIN", pin))
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A" and depth < 16:
            output = design.inst_pins[inst].get("X") or design.inst_pins[inst].get("Y")
            if output:
                loads += scan_loads(design, output, depth + 1)
    return loads


def chains_from(design, starts, exclude, no_end):
    """Follow each scan input through SCD and Q to its scan output."""
    seen = set()
    lengths = []
    for start, end in starts:
        net = port_net(design, start)
        order = []
        reaches = False
        while net is not None:
            loads = scan_loads(design, net)
            if ("PIN", end) in loads:
                reaches = True
            flops = [load for load in loads if not isinstance(load, tuple)]
            check(len(flops) <= 1, f"chain from {start} forks at net {net}")
            if not flops:
                break
            flop = flops[0]
            if flop in seen:
                check(False, f"chain from {start} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = design.inst_pins[flop].get("Q")
        check(reaches, f"chain from {start} does not reach {end}")
        if order:
            check(not any(fnmatch.fnmatch(order[-1], p) for p in no_end),
                  f"chain {start} ends on synchronizer first stage {order[-1]}")
        check(not [f for f in order if any(fnmatch.fnmatch(f, p) for p in exclude)],
              f"chain {start} holds flops that are kept out by name")
        lengths.append(len(order))
    return seen, lengths


def port_net(design, port):
    return design.pins[port][0]["net"].replace("\\", "")


def check_scan(design, setup, starts, expected_flops):
    exclude = setup.get("scan_exclude", "").split()
    no_end = setup.get("scan_no_chain_end", "").split()
    plain = [n for n, c in design.components.items() if fnmatch.fnmatch(c["master"], PLAIN_FLOP)
             and not any(fnmatch.fnmatch(n, p) for p in exclude)]
    check(not plain, f"{len(plain)} plain flops not swapped, such as {plain[:3]}")
    stitched, lengths = chains_from(design, starts, exclude, no_end)
    # Excluded flops, the spare ones among them, stay off the chains.
    scan_flops = {n for n, c in design.components.items() if fnmatch.fnmatch(c["master"], SCAN_FLOP)
                  and not any(fnmatch.fnmatch(n, p) for p in exclude)}
    if expected_flops is not None:
        scan_flops &= expected_flops
    missing = scan_flops - stitched
    check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    print(f"scan chains: {len(lengths)}, lengths {lengths}")
    return lengths


# RECORD SRAM KEEP-OUTS
# Partition pins under a keep-out have no cells right above them, so only the
# static configuration inputs (cfg_*) may stand there.

def check_record_keepouts(design, setup, boxes, partitions, srams):
    halo_x, halo_y = float(setup["sram_halo_x"]), float(setup["sram_halo_y"])
    clearance = float(setup["clock_pin_clearance"])
    trunk_y = float(settings("slowtime", "clock")["row_h"])
    pins = lef_pin_rects(setup["partition_lef"], PARTITION_MASTER)
    height = lef_size(setup["partition_lef"], PARTITION_MASTER)[1]
    clock_x = [(a + c) / 2 for layer, a, b, c, d in pins["core_clk"]][0]
    drops = [boxes[name][0] + clock_x for name in partitions]
    north = [(name, pin, boxes[name][0] + (a + c) / 2) for name in partitions
             for pin, rects in pins.items() for layer, a, b, c, d in rects[:1] if d > height - 0.01]
    keepouts = {name: (boxes[name][0] - halo_x, boxes[name][1] - halo_y, boxes[name][2] + halo_x,
                       boxes[name][3] + halo_y) for name in srams}
    for name, (x1, y1, x2, y2) in keepouts.items():
        for drop in drops:
            check(x2 <= drop - clearance or x1 >= drop + clearance,
                  f"{name} keep-out within {clearance} um of the clock drop at x {drop:.2f}")
        check(not (y1 < trunk_y < y2 and x1 < max(drops) and x2 > min(drops)), f"{name} keep-out over the H trunk")
        under = [(partition, pin) for partition, pin, x in north if x1 < x < x2]
        others = [f"{partition}/{pin}" for partition, pin in under if not pin.startswith("cfg_")]
        print(f"{name}: {len(under)} partition pins under the keep-out")
        check(not others, f"{len(others)} partition pins other than cfg_* under the keep-out of {name}: {others[:4]}")
    for pin in signal_pins(design):
        layer, x, y = design.pins[pin][0]["shapes"][0]
        for name, (x1, y1, x2, y2) in keepouts.items():
            check(not (x1 < x < x2 and y1 < y < y2), f"pin {pin} at ({x:.2f}, {y:.2f}) inside the keep-out of {name}")


# LEVELS

def check_rx_channel(path):
    setup = settings("rx_channel")
    design = Def(path)
    master = setup["sram_master"]
    sizes = {master: lef_size(kit_macro_lef(master), master)}
    banks = sorted(n for n, c in design.components.items() if c["master"] == master)
    check(len(banks) == 4, f"{len(banks)} {master} instances, not 4")
    boxes = {name: macro_box(design, name, sizes) for name in banks}

    check_utilization(design, sizes, float(setup["utilization_limit"]))
    check_macro_grid(design, banks)
    check_keepouts(design, boxes, float(setup["sram_halo_x"]), float(setup["sram_halo_y"]))

    # Bank 0 mirrored under bank 1, bank 2 mirrored under bank 3, in a west column.
    for index, name in enumerate(banks):
        wanted = "FS" if index % 2 == 0 else "N"
        check(design.components[name]["orient"] == wanted,
              f"bank {index} {name} is {design.components[name]['orient']}, not {wanted}")
        check(abs(boxes[name][0] - float(setup["sram_column_x"])) < 1e-3, f"bank {index} out of the west column")
    for lower, upper in zip(banks, banks[1:]):
        check(boxes[lower][3] <= boxes[upper][1], f"{upper} is not above {lower}")
    if len(banks) == 4:
        for lower, upper in ((banks[0], banks[1]), (banks[2], banks[3])):
            channel = boxes[upper][1] - boxes[lower][3]
            check(95.0 <= channel <= 105.0, f"pin channel between {lower} and {upper} is {channel:.2f} um")

    column_east = max(box[2] for box in boxes.values()) if boxes else 0.0
    for name in signal_pins(design):
        edge, layer, x, y = pin_edge(design, name)
        wanted = "south" if name.startswith("rfft_") else "north"
        check(edge == wanted, f"pin {name} on the {edge} edge, not {wanted}")
        check(layer == setup["pin_layer"], f"pin {name} on {layer}")
        if wanted == "north":
            check(x > column_east, f"north pin {name} at x {x:.2f} over the SRAM column")
    edge, layer, x, y = pin_edge(design, "core_clk")
    check(edge == "north" and x > column_east, "core_clk is not on the north edge above the east region")
    check_supply_pins(design, "TopMetal1")
    check_routing_layers(design, setup)

    starts = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(4)]
    lengths = check_scan(design, setup, starts, None)
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains unbalanced: {lengths}")


def check_slowtime(path):
    setup = settings("slowtime")
    design = Def(path)
    sram = setup["sram_master"]
    sizes = {sram: lef_size(kit_macro_lef(sram), sram),
             PARTITION_MASTER: lef_size(setup["partition_lef"], PARTITION_MASTER)}
    partitions = sorted(n for n, c in design.components.items() if c["master"] == PARTITION_MASTER)
    srams = sorted(n for n, c in design.components.items() if c["master"] == sram)
    check(partitions == [f"u_channel{k}" for k in range(4)], f"partitions are {partitions}")
    check(len(srams) == 2, f"{len(srams)} record SRAMs, not 2")
    boxes = {name: macro_box(design, name, sizes) for name in partitions + srams}

    check_utilization(design, sizes, 100.0)
    check_macro_grid(design, srams)
    for name in partitions:
        check(design.components[name]["status"] in ("FIXED", "FIRM"), f"{name} not fixed")
        check(on_grid(design.components[name]["x"], SITE_WIDTH), f"{name} off the site grid")
    check_keepouts(design, {n: boxes[n] for n in srams}, float(setup["sram_halo_x"]), float(setup["sram_halo_y"]))
    check_keepouts(design, {n: boxes[n] for n in partitions}, 0.0, 0.0)

    x1, y1, x2, y2 = design.die
    for index, name in enumerate(partitions):
        check(design.components[name]["orient"] == "N", f"{name} is not R0")
        if index:
            gap = boxes[name][0] - boxes[partitions[index - 1]][2]
            check(abs(gap - PARTITION_CHANNEL) < 1e-3, f"channel west of {name} is {gap:.2f} um")
    if partitions:
        check(abs(boxes[partitions[0]][0] - x1) < 1e-3, "u_channel0 is not at the west edge")
        check(abs(boxes[partitions[0]][1] - float(setup["partition_y"])) < 1e-3, "partitions off their row")
    strip_bottom = max((boxes[n][3] for n in partitions), default=0.0)
    for name in srams:
        check(design.components[name]["orient"] == "N", f"{name} is not R0")
        check(y2 - boxes[name][3] < ROW_HEIGHT, f"{name} is not against the north edge")
        check(boxes[name][1] > strip_bottom, f"{name} is not in the strip")
    check_record_keepouts(design, setup, boxes, partitions, srams)

    partition_pins = lef_pin_x(setup["partition_lef"], PARTITION_MASTER)
    for name in signal_pins(design):
        edge, layer, x, y = pin_edge(design, name)
        match = re.match(r"rfft(\d)_", name)
        wanted = "south" if match else "west" if name.startswith("tx_") else "north"
        check(edge == wanted, f"pin {name} on the {edge} edge, not {wanted}")
        if match and partitions:
            partition = boxes[f"u_channel{match.group(1)}"]
            wanted_x = partition[0] + partition_pins.get(name.replace(f"rfft{match.group(1)}_", "rfft_"), -1.0)
            check(abs(x - wanted_x) < 0.01, f"pin {name} at x {x:.2f}, not under its partition pin at {wanted_x:.2f}")
    check_supply_pins(design, "TopMetal2")
    check_routing_layers(design, setup)

    # Chains 0 to 15 run through the partitions, each through one retiming flop
    # at either end, and 16 to 19 through the strip.
    for k in range(16):
        partition, bit = divmod(k, PARTITION_SCAN_WIDTH)
        net = retimed(design, port_net(design, f"scan_in[{k}]"), f"scan_in_retimed[{k}]")
        check(net is not None, f"scan_in[{k}] does not reach its retiming flop")
        check(net is not None and (f"u_channel{partition}", f"scan_in[{bit}]") in sinks(design, net),
              f"scan_in[{k}] does not reach u_channel{partition} through its retiming flop")
        net = retimed(design, design.inst_pins[f"u_channel{partition}"].get(f"scan_out[{bit}]"),
                      f"scan_out_retimed[{k}]")
        check(net is not None, f"u_channel{partition} scan_out[{bit}] does not reach its retiming flop")
        check(net is not None and ("PIN", f"scan_out[{k}]") in sinks(design, net),
              f"scan_out[{k}] does not come from u_channel{partition} through its retiming flop")
    starts = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(16, 20)]
    check_scan(design, setup, starts, None)


# ROUTED TOP

def tech_lef():
    import os
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def layer_widths():
    widths = {}
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(tech_lef()).read(), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            widths[layer] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
    return widths


def lef_pin_rects(path, macro):
    """Shapes of each signal pin of a macro as (layer, x1, y1, x2, y2)."""
    text = open(path).read()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}", text, re.S).group(1)
    rects = {}
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.setdefault(name, []).append((layer, *(float(v) for v in words[1:5])))
    return rects


class Routes:
    """Metal shapes of every net of a routed DEF, in um."""

    def __init__(self, path, widths):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.widths = widths
        self.rule_widths = {}
        for body in Def.section(text, "NONDEFAULTRULES"):
            rule = body.split()[1]
            self.rule_widths[rule] = {layer: int(width) / self.dbu
                                      for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
        self.via_layers = {}
        for body in Def.section(text, "VIAS"):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            if layers:
                self.via_layers[body.split()[1]] = layers.groups()
        nets = Def.section(text, "NETS")
        if not nets:
            raise ValueError(f"{path} has no NETS section")
        self.shapes = []
        self.routed_nets = 0
        for body in nets:
            name = unescape(body.split()[1])
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
            widths = dict(self.widths)
            if rule:
                widths.update(self.rule_widths[rule.group(1)])
            elements = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", body)[1:]
            if elements:
                self.routed_nets += 1
            for element in elements:
                element = re.split(r"\s\+ ", element)[0]
                self.shapes += [(name, layer, box) for layer, box in self.element_shapes(element, widths)]

    def via_pair(self, name, layer):
        if name in self.via_layers:
            pair = self.via_layers[name]
        else:
            match = re.match(r"(Top)?Via(\d)", name, re.I)
            if not match:
                raise ValueError(f"unknown via {name}")
            level = int(match.group(2))
            pair = ("Metal5", "TopMetal1") if match.group(1) and level == 1 else \
                ("TopMetal1", "TopMetal2") if match.group(1) else (f"Metal{level}", f"Metal{level + 1}")
        if layer not in pair:
            raise ValueError(f"via {name} does not touch {layer}")
        return pair

    def element_shapes(self, element, widths):
        tokens = re.findall(r"\([^)]*\)|\S+", element)
        layer = tokens.pop(0)
        taper = False
        points = []
        shapes = []
        while tokens:
            token = tokens.pop(0)
            if token == "TAPER":
                taper = True
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                tokens.pop(0)
            elif token == "VIRTUAL":
                points = []
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) / self.dbu for v in tokens.pop(0).strip("()").split())
                x, y = points[-1]
                shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            elif token.startswith("("):
                values = token.strip("()").split()
                x = points[-1][0] if values[0] == "*" else int(values[0]) / self.dbu
                y = points[-1][1] if values[1] == "*" else int(values[1]) / self.dbu
                width = self.widths[layer] if taper else widths[layer]
                extension = int(values[2]) / self.dbu if len(values) > 2 else width / 2
                if points:
                    (x1, y1), half = points[-1], width / 2
                    shapes.append((layer, (min(x, x1) - (extension if x != x1 else half),
                                           min(y, y1) - (extension if y != y1 else half),
                                           max(x, x1) + (extension if x != x1 else half),
                                           max(y, y1) + (extension if y != y1 else half))))
                points.append((x, y))
            elif token == ";":
                break
            else:
                x, y = points[-1]
                pair = self.via_pair(token, layer)
                for via_layer in pair:
                    shapes.append((via_layer, (x - VIA_HALF_SIZE, y - VIA_HALF_SIZE,
                                               x + VIA_HALF_SIZE, y + VIA_HALF_SIZE)))
                layer = pair[1] if layer == pair[0] else pair[0]
                points = [(x, y)]
        return shapes


def check_wires_off_partitions(design, routes, boxes, pin_rects):
    """No top wire or via on a signal layer may lie inside a partition's
    outline, except on a pin of that partition that the same net reaches."""
    landing = defaultdict(list)
    for name, (x1, y1, x2, y2) in boxes.items():
        for pin, rects in pin_rects.items():
            net = design.inst_pins[name].get(pin)
            for layer, a, b, c, d in rects:
                landing[(name, layer, net)].append((x1 + a, y1 + b, x1 + c, y1 + d))
    tolerance = 0.001
    inside = defaultdict(list)
    for net, layer, (a, b, c, d) in routes.shapes:
        if layer not in SIGNAL_LAYERS:
            continue
        for name, (x1, y1, x2, y2) in boxes.items():
            cut = (max(a, x1), max(b, y1), min(c, x2), min(d, y2))
            if cut[2] - cut[0] <= tolerance or cut[3] - cut[1] <= tolerance:
                continue
            if any(p <= cut[0] + tolerance and q <= cut[1] + tolerance and cut[2] <= r + tolerance
                   and cut[3] <= s + tolerance for p, q, r, s in landing[(name, layer, net)]):
                continue
            inside[net].append((name, layer, cut))
    by_partition = defaultdict(set)
    for net, places in inside.items():
        for name, layer, cut in places:
            by_partition[name].add(net)
    shapes = sum(len(places) for places in inside.values())
    print(f"wires inside partition outlines on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: "
          f"{len(inside)} nets, {shapes} shapes"
          + "".join(f", {name} {len(nets)} nets" for name, nets in sorted(by_partition.items())))
    for net in sorted(inside)[:5]:
        name, layer, cut = inside[net][0]
        print(f"    {net}: {layer} ({cut[0]:.3f}, {cut[1]:.3f}) ({cut[2]:.3f}, {cut[3]:.3f}) in {name}")
    check(not inside, f"{len(inside)} top nets have wires inside a partition outline")


def check_rx_channel_routed(path):
    setup = settings("rx_channel")
    design = Def(path)
    master = setup["sram_master"]
    sizes = {master: lef_size(kit_macro_lef(master), master)}
    check_utilization(design, sizes, float(setup["utilization_limit"]))
    check_routing_layers(design, setup)


def check_input_wires(design, limit):
    """A timing view lumps an input's net into one pin capacitance, which holds
    only while the cells on the net stand next to the pin."""
    worst = (0.0, None, None)
    far = []
    for name, pins in design.pins.items():
        pin = pins[0]
        if pin["direction"] != "INPUT" or pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, x, y = pin["shapes"][0]
        for inst, _ in design.nets.get(unescape(pin["net"]), []):
            component = design.components.get(inst)
            if inst == "PIN" or component is None or component["status"] == "UNPLACED":
                continue
            if component["master"] == PARTITION_MASTER:
                far.append(f"{name} -> {inst} with no buffer")
                continue
            distance = abs(component["x"] - x) + abs(component["y"] - y)
            if distance > worst[0]:
                worst = (distance, name, inst)
            if distance > limit:
                far.append(f"{name} -> {inst} {distance:.0f} um")
    print(f"input nets: farthest cell {worst[0]:.1f} um from its pin ({worst[1]} -> {worst[2]}), allowed {limit:.0f} um")
    check(not far, f"{len(far)} input pins drive cells over {limit:.0f} um away: {far[:4]}")


def check_slowtime_routed(path):
    setup = settings("slowtime")
    design = Def(path)
    routes = Routes(path, layer_widths())
    check(routes.routed_nets > 0, f"{path} has no routed net")
    sizes = {PARTITION_MASTER: lef_size(setup["partition_lef"], PARTITION_MASTER)}
    partitions = sorted(n for n, c in design.components.items() if c["master"] == PARTITION_MASTER)
    check(partitions == [f"u_channel{k}" for k in range(4)], f"partitions are {partitions}")
    for name in partitions:
        check(design.components[name]["orient"] == "N", f"{name} is not R0, which the pin shapes assume")
    boxes = {name: macro_box(design, name, sizes) for name in partitions}
    check_wires_off_partitions(design, routes, boxes, lef_pin_rects(setup["partition_lef"], PARTITION_MASTER))
    check_routing_layers(design, setup)
    check_input_wires(design, INPUT_WIRE_LIMIT)


def main():
    arguments = sys.argv[1:]
    routed = arguments[:1] == ["--routed"]
    if routed:
        arguments = arguments[1:]
    if len(arguments) != 2 or arguments[0] not in ("rx_channel", "slowtime"):
        sys.exit("usage: check_floorplan.py rx_channel|slowtime PLACED.def\n"
                 "       check_floorplan.py --routed rx_channel|slowtime ROUTED.def")
    level, path = arguments
    if not os.path.isfile(path):
        sys.exit(f"{level}{' routed' if routed else ''}: FAIL, no DEF {path}")
    if routed:
        checks = {"rx_channel": check_rx_channel_routed, "slowtime": check_slowtime_routed}
    else:
        checks = {"rx_channel": check_rx_channel, "slowtime": check_slowtime}
    checks[level](path)
    level += " routed" if routed else ""
    for message in failures:
        print(f"FAIL {message}")
    print(f"{level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
