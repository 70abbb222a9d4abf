#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# LEF
def lef_blocks(text, kind, indent="[ \t]*"):
    for match in re.finditer(rf"^{indent}(?i:{kind})[ \t]+(\S+)(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        yield match.group(1), match.group(2)


def read_tech(path, scale):
    text = open(path).read()
    widths = {}
    areas = {}
    for name, body in lef_blocks(text, "LAYER"):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            widths[name] = round(float(width.group(1)) * scale)
            area = re.search(r"^\s*AREA\s+([\d.]+)", body, re.M)
            areas[name] = round(float(area.group(1)) * scale * scale) if area else 0
    read_tech.areas = areas
    vias = {}
    for name, body in lef_blocks(text, "VIA"):
        vias[name] = shapes_of(body, scale)
    return widths, vias


def shapes_of(body, scale):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            x1, y1, x2, y2 = (round(value * scale) for value in values[-4:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "POLYGON":
            values = [round(float(word) * scale) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_macros(paths, scale):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in lef_blocks(text, "MACRO", indent=""):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in lef_blocks(body, "PIN"):
                ports = "\n".join(re.findall(r"PORT(.*?)END", pin_body, re.S))
                pins[pin] = shapes_of(ports, scale)
            macros[name] = ((round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)), pins)
    return macros


def place(rect, origin, orient, size):
    x, y = origin
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise Unreadable(f"orientation {orient} is not read")


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.index("\nEND NETS", start.end())
        self.head = text[:start.start()]
        self.tail = text[end + 1:]
        self.scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        self.nets = {}
        self.order = []
        for block in re.split(r"(?m)^(?=    - )", text[start.end():end + 1]):
            if not block.strip():
                continue
            name = unescape(block.split()[1])
            self.nets[name] = block
            self.order.append(name)
        self.components = {}
        body = self.head[self.head.index("\nCOMPONENTS"):self.head.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, (int(x), int(y)), orient)

    def write(self, path, nets):
        with open(path, "w") as out:
            out.write(self.head)
            out.write(f"NETS {len(nets)} ;\n")
            for block in nets.values():
                out.write(block)
            out.write(self.tail)


def unescape(name):
    return name.replace("\\", "")


def net_parts(block):
    """Connection text, routing elements and the text after the routing."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", block)
    if match is None:
        head = block.rstrip()
        if not head.endswith(";"):
            raise Unreadable(f"net block without its end: {block[:80]}")
        return head[:-1].rstrip(), [], ""
    head = block[:match.start()].rstrip()
    routing = block[match.end():].rstrip()
    if not routing.endswith(";"):
        raise Unreadable(f"net block without its end: {block[:80]}")
    routing = routing[:-1]
    if re.search(r"(^|\s)\+\s", routing):
        raise Unreadable(f"property after the routing: {block[:80]}")
    return head, parse_routing(routing), match.group(1)


def connections(head):
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def parse_routing(text):
    elements = []
    for path in re.split(r"\s+NEW\s+", " " + text.strip()):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    raise Unreadable(f"point {values} in {path[:80]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                if last is not None:
                    elements.append({"kind": "segment", "layer": layer, "points": [last[:3], (x, y, ext)]})
                last = (x, y, ext, "point")
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                elements.append({"kind": "rect", "layer": layer, "at": last[:2], "rect": (dx1, dy1, dx2, dy2)})
                position = close + 1
            elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                raise Unreadable(f"{token} in routing is not read: {path[:80]}")
            else:
                via = token
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise Unreadable(f"rotated via in {path[:80]}")
                elements.append({"kind": "via", "layer": layer, "at": last[:2], "via": via})
                layer = None
                last = (last[0], last[1], None, "point")
    return elements


def fix_layers(elements, vias):
    """Give each element after a via the via's other layer."""
    current = None
    for element in elements:
        if element["layer"] is None:
            element["layer"] = current
        if element["kind"] == "via":
            metals = [layer for layer, _ in vias[element["via"]] if layer.startswith(("Metal", "TopMetal"))]
            others = [layer for layer in dict.fromkeys(metals) if layer != element["layer"]]
            current = others[0] if others else element["layer"]
        else:
            current = element["layer"]


def element_text(element):
    if element["kind"] == "segment":
        points = []
        for x, y, ext in element["points"]:
            points.append(f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )")
        return f"{element['layer']} {points[0]} {points[1]}"
    x, y = element["at"]
    if element["kind"] == "via":
        return f"{element['layer']} ( {x} {y} ) {element['via']}"
    return f"{element['layer']} ( {x} {y} ) RECT ( {' '.join(str(v) for v in element['rect'])} )"


def element_shapes(element, widths, vias):
    if element["kind"] == "segment":
        (x1, y1, e1), (x2, y2, e2) = element["points"]
        half = widths[element["layer"]] // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            left, right = ((x1, e1), (x2, e2)) if x1 <= x2 else ((x2, e2), (x1, e1))
            return [(element["layer"], (left[0] - left[1], y1 - half, right[0] + right[1], y1 + half))]
        if x1 == x2:
            low, high = ((y1, e1), (y2, e2)) if y1 <= y2 else ((y2, e2), (y1, e1))
            return [(element["layer"], (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
        raise Unreadable(f"diagonal segment {element}")
    x, y = element["at"]
    if element["kind"] == "rect":
        dx1, dy1, dx2, dy2 = element["rect"]
        return [(element["layer"], (x + dx1, y + dy1, x + dx2, y + dy2))]
    if element["via"] not in vias:
        raise Unreadable(f"via {element['via']} is in no LEF read")
    return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in vias[element["via"]]]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def meets(shapes_a, shapes_b):
    return any(la == lb and la.startswith(("Metal", "TopMetal")) and touch(ra, rb)
               for la, ra in shapes_a for lb, rb in shapes_b)


# EDIT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the change's connections")
    parser.add_argument("--changes", required=True, help="lost, gained and new pins and nets of the change")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--layers", default="Metal1,Via1,Metal2,Via2,Metal3", help="layers the edit may change")
    parser.add_argument("--reroute", action="append", default=[],
                        help="pattern of edited nets that are routed again whole, on the changeable layers")
    parser.add_argument("--scratch", help="DEF to route the branches and new nets in")
    parser.add_argument("--route-list", help="nets that the routing session routes, one a line")
    parser.add_argument("--routed", help="routed scratch DEF, whose branches and new nets are spliced in")
    parser.add_argument("--out", help="edited DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    changeable = set(args.layers.split(","))

    try:
        design = Design(args.def_path)
        widths, vias = read_tech(args.tech_lef, design.scale)
        macros = read_macros(args.lef, design.scale)
    except (OSError, Unreadable, AttributeError, ValueError) as error:
        sys.exit(f"metal edit: {error}")

    lost = defaultdict(list)
    gained = defaultdict(list)
    new = []
    for number, line in enumerate(open(args.changes), start=1):
        words = [braced or plain for braced, plain in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
        if not words:
            continue
        if words[0] == "new" and len(words) == 2:
            new.append(words[1])
        elif words[0] in ("lost", "gained") and len(words) == 4:
            (lost if words[0] == "lost" else gained)[words[1]].append((unescape(words[2]), words[3]))
        else:
            sys.exit(f"metal edit: {args.changes}:{number}: unread line: {line.strip()}")
    if not lost and not gained and not new:
        sys.exit(f"metal edit: {args.changes} lists no change")

    def pin_shapes(inst, pin):
        if inst not in design.components:
            raise Unreadable(f"no component {inst}")
        master, origin, orient = design.components[inst]
        if master not in macros or pin not in macros[master][1]:
            raise Unreadable(f"no LEF pin {master}/{pin}")
        size, pins = macros[master]
        return [(layer, place(rect, origin, orient, size)) for layer, rect in pins[pin]]

    def centre(inst, pin):
        shapes = pin_shapes(inst, pin)
        xs = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
        ys = [(rect[1] + rect[3]) / 2 for _, rect in shapes]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    report = open(args.report, "w")
    failures = []

    def say(text):
        report.write(text + "\n")
        print(text)

    # CUTS
    # Every shape that touches a pin leaving the net goes, on the changeable
    # layers only. The piece that led to it is then cut back to the nearest
    # junction, a remaining pin or a shape of a reused layer, but a via keeps
    # one wire on each of its metals so that no pad is left alone.
    edited = {}
    cut_counts = {}
    dangling = {}
    pieces = {}
    shortened = {}
    for name in sorted(set(lost) | set(gained)):
        if name not in design.nets:
            failures.append(f"net {name} is not in {args.def_path}")
            continue
        head, elements, _ = net_parts(design.nets[name])
        fix_layers(elements, vias)
        if name not in lost:
            edited[name] = (head, elements)
            continue
        try:
            shapes = [element_shapes(element, widths, vias) for element in elements]
            kept_pins = [pin for pin in connections(head) if pin not in gained.get(name, [])]
            kept_shapes = {pin: pin_shapes(*pin) for pin in kept_pins}
            lost_shapes = [shape for pin in lost[name] for shape in pin_shapes(*pin)]
        except Unreadable as error:
            failures.append(f"net {name}: {error}")
            continue
        layers_of = [{layer for layer, _ in item} | ({element["via"]} if element["kind"] == "via" else set())
                     for element, item in zip(elements, shapes)]

        def is_changeable(index):
            element = elements[index]
            if element["kind"] == "via":
                return all(layer in changeable for layer, _ in vias[element["via"]])
            return element["layer"] in changeable

        anchored = {index for index, item in enumerate(shapes) if any(meets(item, pin) for pin in kept_shapes.values())}
        neighbours = defaultdict(set)
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if meets(shapes[first], shapes[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        removed = {index for index, item in enumerate(shapes) if meets(item, lost_shapes)}
        for index in sorted(removed):
            if index in anchored:
                failures.append(f"net {name}: {element_text(elements[index])} touches a pin that leaves and one that stays")
            if not is_changeable(index):
                failures.append(f"net {name}: {element_text(elements[index])} touches a leaving pin on a reused layer")
        # Patches go with what they are drawn on, so they count for no side.
        # Which side of an element a neighbour meets: a wire's two ends or its
        # middle, a via's metals. An element that meets its live neighbours
        # on one side only is the end of a dead branch.
        def sides(index, other):
            element = elements[index]
            found = set()
            if element["kind"] == "via":
                for layer, rect in shapes[index]:
                    if any(layer == other_layer and touch(rect, other_rect) for other_layer, other_rect in shapes[other]):
                        found.add(layer)
                return found
            if element["kind"] == "rect":
                return {"rect"}
            half = widths[element["layer"]] // 2
            ends = []
            for x, y, ext in element["points"]:
                reach = max(half, half if ext is None else ext)
                ends.append((x - reach, y - reach, x + reach, y + reach))
            for layer, rect in shapes[other]:
                if layer != element["layer"] or not touch(rect, shapes[index][0][1]):
                    continue
                hit = [side for side, box in zip("ab", ends) if touch(rect, box)]
                found.update(hit or ["middle"])
            return found

        pending = [other for index in removed for other in neighbours[index]]
        while pending:
            index = pending.pop()
            if index in removed or index in anchored or not is_changeable(index):
                continue
            live = [other for other in neighbours[index] if other not in removed and elements[other]["kind"] != "rect"]
            if elements[index]["kind"] == "rect" and live:
                continue
            if any(not is_changeable(other) for other in live):
                continue
            touched = set()
            for other in live:
                touched |= sides(index, other)
            if len(touched) > 1 or "middle" in touched:
                continue
            removed.add(index)
            pending.extend(neighbours[index])
        # A piece that now reaches one remaining pin or none is a dead branch:
        # it goes if it lies on the changeable layers alone, and is listed if
        # it holds a shape of a reused layer.
        while True:
            pieces_left = []
            seen = set()
            for index in range(len(elements)):
                if index in removed or index in seen:
                    continue
                piece = []
                pending = [index]
                while pending:
                    current = pending.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    piece.append(current)
                    pending.extend(other for other in neighbours[current] if other not in removed)
                pieces_left.append(piece)
            dead = []
            for piece in pieces_left:
                reached = {pin for pin, pin_item in kept_shapes.items() if any(meets(shapes[i], pin_item) for i in piece)}
                if len(reached) <= 1 and len(kept_pins) > len(reached) and all(is_changeable(i) for i in piece):
                    dead.extend(piece)
                elif len(reached) <= 1 and len(kept_pins) == 1 and all(is_changeable(i) for i in piece):
                    dead.extend(piece)
            if not dead:
                break
            removed.update(dead)

        # A kept via whose wire on one metal went leaves a lone pad there. It
        # goes too where the remaining pins stay joined without it, and
        # otherwise keeps the shortest of those wires.
        def joined(without):
            parent = {}

            def find(item):
                parent.setdefault(item, item)
                while parent[item] != item:
                    item = parent[item]
                return item
            for index in range(len(elements)):
                if index in without:
                    continue
                find(index)
                for other in neighbours[index]:
                    if other not in without:
                        parent[find(index)] = find(other)
                for pin, pin_item in kept_shapes.items():
                    if meets(shapes[index], pin_item):
                        parent[find(index)] = find(pin)
            return len({find(pin) for pin in kept_pins}) <= 1

        for index in range(len(elements)):
            if index in removed or elements[index]["kind"] != "via":
                continue
            for layer in {layer for layer, _ in vias[elements[index]["via"]] if layer.startswith("Metal")}:
                wires = [other for other in neighbours[index] if elements[other]["kind"] != "via"
                         and elements[other]["layer"] == layer]
                if not wires or any(other not in removed for other in wires):
                    continue
                if is_changeable(index) and joined(removed | {index}):
                    removed.add(index)
                    continue
                # Keep the wire nearest the via, cut back to the layer's minimum area
                wire = min(wires, key=lambda other: sum(rect[2] - rect[0] + rect[3] - rect[1] for _, rect in shapes[other]))
                removed.discard(wire)
                element = elements[wire]
                if element["kind"] != "segment":
                    continue
                vx, vy = elements[index]["at"]
                near, far = element["points"]
                if (far[0], far[1]) == (vx, vy):
                    near, far = far, near
                if (near[0], near[1]) != (vx, vy):
                    continue
                width = widths[element["layer"]]
                length = max(-(-read_tech.areas[element["layer"]] // width) - width, width)
                length = -(-length // 5) * 5
                span = abs(far[0] - near[0]) + abs(far[1] - near[1])
                if span > length:
                    step = (length * ((far[0] > near[0]) - (far[0] < near[0])), length * ((far[1] > near[1]) - (far[1] < near[1])))
                    element["points"] = [near, (near[0] + step[0], near[1] + step[1], None)]
                    shortened.setdefault(name, []).append(element_text(element))

        kept = [element for index, element in enumerate(elements) if index not in removed]
        cut_counts[name] = (len(removed), len(elements))
        edited[name] = (head, kept)

        # Pieces that no remaining pin reaches
        kept_indexes = [index for index in range(len(elements)) if index not in removed]
        reached = set()
        pending = [index for index in kept_indexes if index in anchored]
        while pending:
            index = pending.pop()
            if index in reached:
                continue
            reached.add(index)
            pending.extend(other for other in neighbours[index] if other not in removed)
        loose = [elements[index] for index in kept_indexes if index not in reached]
        if loose:
            dangling[name] = loose
        parent = {}

        def find(item):
            parent.setdefault(item, item)
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for index in kept_indexes:
            find(index)
            for other in neighbours[index]:
                if other not in removed:
                    parent[find(index)] = find(other)
            for pin, pin_item in kept_shapes.items():
                if meets(shapes[index], pin_item):
                    parent[find(index)] = find(pin)
        groups = defaultdict(list)
        for pin in kept_pins:
            groups[find(pin)].append(pin)
        if len(groups) > 1:
            pieces[name] = sorted(groups.values(), key=len, reverse=True)

    # WHOLE NETS
    # An edited net that matches --reroute loses all its wiring and is routed
    # again with the new nets, which is only allowed where every shape of it
    # lies on the changeable layers.
    whole = set()
    for name in sorted(edited):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.reroute):
            continue
        _, elements, _ = net_parts(design.nets[name])
        fix_layers(elements, vias)
        outside = sorted({element["via"] if element["kind"] == "via" else element["layer"] for element in elements
                          if not (all(layer in changeable for layer, _ in vias[element["via"]]) if element["kind"] == "via"
                                  else element["layer"] in changeable)})
        if outside:
            failures.append(f"net {name} is to be routed again whole but has wiring on {', '.join(outside)}")
            continue
        whole.add(name)
        pieces.pop(name, None)

    # BRANCHES
    # A net that gains pins reaches them through a branch net, routed from the
    # pin of the net nearest to them. Where a cut leaves the net in pieces, a
    # branch joins each piece to the largest by their nearest pins. The splice
    # then adds the branches' wiring to the net.
    def distance(first, second):
        (ax, ay), (bx, by) = centre(*first), centre(*second)
        return abs(ax - bx) + abs(ay - by)

    # A branch starts at a wire of the net on a changeable layer where it has
    # one, which the routing session sees as a pin of the branch, else at the
    # net's pin nearest to the gained pins.
    def taps(name):
        head, elements = edited[name]
        shapes = [element_shapes(element, widths, vias) for element in elements]
        pin_items = [pin_shapes(*pin) for pin in connections(head) if pin not in gained.get(name, [])]
        reach = {index for index, item in enumerate(shapes) if any(meets(item, pin) for pin in pin_items)}
        pending = list(reach)
        while pending:
            index = pending.pop()
            for other in range(len(elements)):
                if other not in reach and meets(shapes[index], shapes[other]):
                    reach.add(other)
                    pending.append(other)
        return [(index, shapes[index][0]) for index in sorted(reach) if elements[index]["kind"] == "segment"
                and elements[index]["layer"] in changeable and elements[index]["layer"] != "Metal1"]

    def rect_distance(rect, point):
        x, y = point
        return max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3])

    branches = defaultdict(list)
    count = 0
    for name in sorted(set(pieces) | {name for name in gained if gained[name]}):
        if name not in edited or name in whole:
            continue
        head, _ = edited[name]
        taken = set()
        main = pieces[name][0] if name in pieces else [pin for pin in connections(head) if pin not in gained.get(name, [])]
        for piece in pieces.get(name, [])[1:]:
            choices = [(distance(a, b), a, b) for a in piece for b in main if b not in taken]
            if not choices:
                failures.append(f"net {name}: no free pin to join a piece by")
                continue
            _, first, second = min(choices)
            taken.update((first, second))
            count += 1
            branches[name].append((f"eco_join_{count}", [second, first], None))
        if not gained.get(name):
            continue
        count += 1
        points = [centre(*pin) for pin in gained[name]]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        candidates = taps(name) if name not in pieces else []
        anchors = [pin for pin in main if pin not in taken]
        if candidates:
            index, (layer, rect) = min(candidates, key=lambda item: rect_distance(item[1][1], middle))
            branches[name].append((f"eco_branch_{count}", list(gained[name]), (index, layer, rect)))
        elif anchors:
            anchor = min(anchors, key=lambda pin: sum(distance(pin, other) for other in gained[name]))
            branches[name].append((f"eco_branch_{count}", [anchor] + gained[name], None))
        else:
            branches[name].append((f"eco_branch_{count}", list(gained[name]), None))

    say(f"Wiring edit of {args.def_path}")
    say("")
    say("Nets cut (shapes removed of the net's shapes, pins that leave)")
    for name in sorted(cut_counts):
        removed, total = cut_counts[name]
        say(f"  {name}: {removed} of {total}; " + ", ".join(f"{inst}/{pin}" for inst, pin in lost[name]))
    say("")
    say("Wires cut back beside a kept via, to the layer's minimum area")
    for name in sorted(shortened):
        for text in shortened[name]:
            say(f"  {name}: {text}")
    if not shortened:
        say("  none")
    say("")
    say("Dangling pieces left on the net (no remaining pin reaches them)")
    for name in sorted(dangling):
        for element in dangling[name]:
            say(f"  {name}: {element_text(element)}")
    if not dangling:
        say("  none")
    say("")
    say("Nets routed again whole")
    for name in sorted(whole):
        say(f"  {name}")
    if not whole:
        say("  none")
    say("")
    say("Branches (net, branch, pins joined)")
    for name in sorted(branches):
        for branch, pins, tap in branches[name]:
            start = f"{tap[1]} wire {tap[2]}" if tap else "pin"
            say(f"  {name} by {branch} from {start}: " + ", ".join(f"{inst}/{pin}" for inst, pin in pins))

    def with_pins(head, keep):
        name, rest = re.match(r"\s*-\s+(\S+)(.*)$", head, re.S).groups()
        others = re.sub(r"\s*\(\s*\S+\s+\S+\s*\)", "", rest)
        pins = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in keep)
        return f"    - {name} {pins}{others}"

    def block_of(head, elements):
        if not elements:
            return head + " ;\n"
        lines = [head, "      + ROUTED " + element_text(elements[0])]
        lines.extend("      NEW " + element_text(element) for element in elements[1:])
        return "\n".join(lines) + " ;\n"

    # SCRATCH DEF
    if args.scratch:
        nets = dict((name, design.nets[name]) for name in design.order)
        route = list(new)
        pin_entries = []
        for name, (head, elements) in edited.items():
            if name in whole:
                nets[name] = block_of(head, [])
                route.append(name)
                continue
            pins = connections(head)
            held = list(elements)
            for branch, branch_pins, tap in branches.get(name, []):
                pins = [pin for pin in pins if pin not in branch_pins]
                text = f"    - {branch} " + " ".join(f"( {escape(i)} {p} )" for i, p in branch_pins)
                if tap:
                    index, layer, (x1, y1, x2, y2) = tap
                    held[index] = None
                    cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
                    pin_entries.append(f"    - {branch}_tap + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                                       f"      + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )\n"
                                       f"      + FIXED ( {cx} {cy} ) N ;\n")
                    text += f" ( PIN {branch}_tap )"
                nets[branch] = text + " + USE SIGNAL ;\n"
                route.append(branch)
            nets[name] = block_of(with_pins(head, pins), [element for element in held if element is not None])
        head_text = design.head
        if pin_entries:
            count_match = re.search(r"^PINS (\d+) ;", head_text, re.M)
            end = head_text.index("END PINS")
            head_text = (head_text[:count_match.start()] + f"PINS {int(count_match.group(1)) + len(pin_entries)} ;"
                         + head_text[count_match.end():end] + "".join(pin_entries) + head_text[end:])
        saved = design.head
        design.head = head_text
        design.write(args.scratch, nets)
        design.head = saved
        with open(args.route_list, "w") as out:
            out.write("\n".join(route) + "\n")
        say(f"\nScratch DEF {args.scratch}: {len(route)} nets to route, {len(pin_entries)} from a wire")

    # SPLICE
    if args.routed:
        routed = Design(args.routed)
        nets = dict((name, design.nets[name]) for name in design.order)
        wires = {}
        for name in list(new) + sorted(whole) + [branch for items in branches.values() for branch, _, _ in items]:
            if name not in routed.nets:
                failures.append(f"{name} is not in {args.routed}")
                continue
            _, elements, _ = net_parts(routed.nets[name])
            fix_layers(elements, vias)
            if not elements and len(connections(net_parts(routed.nets[name])[0])) + routed.nets[name].count("( PIN ") > 1:
                failures.append(f"{name} has no wiring in {args.routed}")
            wires[name] = elements
        used_layers = defaultdict(int)
        for name in new:
            head, _, _ = net_parts(design.nets[name])
            nets[name] = block_of(head, wires.get(name, []))
            for element in wires.get(name, []):
                used_layers[element["via"] if element["kind"] == "via" else element["layer"]] += 1
        for name in sorted(whole):
            head, _ = edited[name]
            nets[name] = block_of(head, wires.get(name, []))
            for element in wires.get(name, []):
                used_layers[element["via"] if element["kind"] == "via" else element["layer"]] += 1
        for name, (head, elements) in edited.items():
            if name in whole:
                continue
            present = {element_text(element) for element in elements}
            extra = []
            for branch, _, _ in branches.get(name, []):
                for element in wires.get(branch, []):
                    if element_text(element) not in present:
                        present.add(element_text(element))
                        extra.append(element)
            for element in extra:
                used_layers[element["via"] if element["kind"] == "via" else element["layer"]] += 1
            nets[name] = block_of(head, elements + extra)
        design.write(args.out, nets)
        say("")
        say("New wiring by layer or via (shapes)")
        for layer in sorted(used_layers):
            say(f"  {layer}: {used_layers[layer]}")
        lifted = sorted(layer for layer in used_layers
                        if (layer in widths and layer not in changeable)
                        or (layer in vias and not all(l in changeable for l, _ in vias[layer])))
        if lifted:
            failures.append(f"new wiring outside {args.layers}: {', '.join(lifted)}")
        say(f"\nEdited DEF {args.out}: {len(edited)} nets edited, {len(new)} new nets")

    for failure in failures:
        say(f"failed: {failure}")
    say(f"metal edit: {'FAIL' if failures else 'PASS'}")
    report.close()
    sys.exit(1 if failures else 0)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    main()
