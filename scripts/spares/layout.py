import math
import os
import re

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")


class Unreadable(Exception):
    pass


def setup_values(level):
    values = {}
    with open(f"flow/{level}/setup.tcl") as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def cell_type(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):] if master.startswith("sg13g2_") else master)


def statements(text, section, path):
    """Statements of one DEF section, each without its closing semicolon."""
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.find(f"\nEND {section}", start.end() if start else 0)
    if start is None or end < 0:
        raise Unreadable(f"{path}: no {section} section")
    body = text[start.end():end]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path, wiring=False):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise Unreadable(f"{path}: no UNITS line")
    scale = float(units.group(1))

    components = {}
    pattern = re.compile(r"- (\S+) (\S+)(?:\s+\+ (?:SOURCE|WEIGHT) \S+)*\s+\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)(?:\s+\+ (?:HALO|SOURCE|WEIGHT|REGION|PROPERTY|EEQMASTER|MASKSHIFT) [^+]*)*$", re.S)
    for statement in statements(text, "COMPONENTS", path):
        match = pattern.match(statement)
        if match is None:
            raise Unreadable(f"{path}: unreadable component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient, status)

    nets = {}
    wired = set()
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(text, "NETS", path):
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unreadable net: {statement[:120]}")
        head, _, tail = statement[2:].partition(" + ")
        fields = head.split(None, 1)
        pins = connection.findall(fields[1]) if len(fields) > 1 else []
        rest = connection.sub("", fields[1]).strip() if len(fields) > 1 else ""
        if rest:
            raise Unreadable(f"{path}: unreadable connections of net {fields[0]}: {rest[:120]}")
        use = re.search(r"\+ USE (\w+)", " + " + tail)
        nets[fields[0]] = (pins, use.group(1) if use else "SIGNAL")
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", " + " + tail):
            wired.add(fields[0])
    if wiring:
        return components, nets, wired
    return components, nets


def read_lef(path):
    """Masters as {name: (width, height, {pin: (direction, use)})}."""
    masters = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
        if size is None:
            raise Unreadable(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        raise Unreadable(f"{path}: no macros")
    return masters


def signal_pins(masters, master):
    """Signal pins of a master as {pin: direction}."""
    return {pin: direction for pin, (direction, use) in masters[master][2].items() if use not in ("POWER", "GROUND")}


def two_input_gate(masters, master):
    inputs = [pin for pin, direction in signal_pins(masters, master).items() if direction == "INPUT"]
    return len(inputs) == 2 and not master.startswith("sg13g2_sdfrb")


def block_centroids(components, masters, blocks):
    """Mean cell centre of each block as [(block, x, y)], blocks without cells left out."""
    centroids = []
    for block in blocks:
        points = [(x + masters[m][0] / 2, y + masters[m][1] / 2) for name, (m, x, y, _, _) in components.items()
                  if name.startswith(block + ".") and m in masters]
        if points:
            centroids.append((block, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    return centroids


def in_bank(components, masters, name, centroids, reach):
    master, x, y, _, _ = components[name]
    x, y = x + masters[master][0] / 2, y + masters[master][1] / 2
    return bool(centroids) and all(math.hypot(x - cx, y - cy) <= reach for _, cx, cy in centroids)
