#!/usr/bin/env python3
"""Draw metal and front-end fill into the top cell of a routed level's GDS."""
import argparse
import json
import multiprocessing
import os
import re
import sys
import time
import tomllib

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
KIT_RULE_FILES = (
    os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
    os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
)
KIT_EXTRA_DECK = os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_maximal.drc")
BOUNDARY = (189, 4)
FILLER, NOFILL = 22, 23
GRID = 5  # nm

# KIT FIGURES
# Typed from the kit's rule file and compared with it at every run (um). Where
# the deck of extra rules types a smaller figure (MFil.a1 1.0, MFil.b 0.42),
# the larger figure of the rule file is kept.
RULES = {
    "AFil_a": 5.0,      # Activ:filler max width
    "AFil_a1": 1.0,     # min width
    "AFil_b": 0.42,     # space, from the deck of extra rules (see DECK_RULES)
    "AFil_c": 1.1,      # space to Cont, GatPoly
    "AFil_c1": 0.42,    # space to Activ
    "AFil_d": 1.0,      # space to NWell, nBuLay
    "AFil_e": 1.0,      # space to TRANS
    "AFil_i": 1.5,      # space to PWell:block edges
    "GFil_a": 5.0,      # GatPoly:filler max width
    "GFil_b": 0.7,      # min width
    "GFil_c": 0.8,      # space
    "GFil_d": 1.1,      # space to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
    "GFil_e": 1.1,      # space to NWell, nBuLay
    "GFil_f": 1.1,      # space to TRANS
    "MFil_a1": 2.0,     # Metal(n):filler min width
    "MFil_a2": 5.0,     # max width
    "MFil_b": 0.6,      # space
    "MFil_c": 0.42,     # space to Metal(n)
    "MFil_d": 1.0,      # space to TRANS
    "TM1Fil_a": 5.0,    # TopMetal1:filler min width
    "TM1Fil_a1": 10.0,  # max width
    "TM1Fil_b": 3.0,    # space
    "TM1Fil_c": 3.0,    # space to TopMetal1
    "TM1Fil_d": 4.9,    # space to TRANS
    "TM2Fil_a": 5.0,
    "TM2Fil_a1": 10.0,
    "TM2Fil_b": 3.0,
    "TM2Fil_c": 3.0,
    "TM2Fil_d": 4.9,
}

# The partition's Activ reaches AFil.g only at the space that the kit's deck
# checks (0.42 um). The rule file gives 1.0 um, which no deck of the kit reads.
DECK_RULES = {"AFil_b": "AFil.b"}

# Kit layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0)
TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK = (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)
NO_METAL_FILL = (160, 0)

# Each fill layer: kit layer, width rules, space rule and the shapes that it
# keeps away from, with the rule that gives the distance. The layer's own
# drawing and pins keep the level's wire_space instead.
FILLS = {
    "Activ": dict(layer=1, min="AFil_a1", max="AFil_a", space="AFil_b", front_end=True, keepout=[
        (ACTIV, "AFil_c1"), (GATPOLY, "AFil_c"), (CONT, "AFil_c"), (NWELL, "AFil_d"), (NBULAY, "AFil_d"),
        (TRANS, "AFil_e"), (PWELL_BLOCK, "AFil_i"), ((5, FILLER), "AFil_c")]),
    "GatPoly": dict(layer=5, min="GFil_b", max="GFil_a", space="GFil_c", front_end=True, keepout=[
        (ACTIV, "GFil_d"), (GATPOLY, "GFil_d"), (CONT, "GFil_d"), (PSD, "GFil_d"), (NSD_BLOCK, "GFil_d"),
        (SALBLOCK, "GFil_d"), (NWELL, "GFil_e"), (NBULAY, "GFil_e"), (TRANS, "GFil_f"), ((1, FILLER), "GFil_d")]),
    "Metal1": dict(layer=8, min="MFil_a1", max="MFil_a2", space="MFil_b", drawn="MFil_c", keepout=[(TRANS, "MFil_d")]),
    "Metal2": dict(layer=10, min="MFil_a1", max="MFil_a2", space="MFil_b", drawn="MFil_c", keepout=[(TRANS, "MFil_d")]),
    "Metal3": dict(layer=30, min="MFil_a1", max="MFil_a2", space="MFil_b", drawn="MFil_c", keepout=[(TRANS, "MFil_d")]),
    "Metal4": dict(layer=50, min="MFil_a1", max="MFil_a2", space="MFil_b", drawn="MFil_c", keepout=[(TRANS, "MFil_d")]),
    "Metal5": dict(layer=67, min="MFil_a1", max="MFil_a2", space="MFil_b", drawn="MFil_c", keepout=[(TRANS, "MFil_d")]),
    "TopMetal1": dict(layer=126, min="TM1Fil_a", max="TM1Fil_a1", space="TM1Fil_b", drawn="TM1Fil_c",
                      keepout=[(TRANS, "TM1Fil_d")]),
    "TopMetal2": dict(layer=134, min="TM2Fil_a", max="TM2Fil_a1", space="TM2Fil_b", drawn="TM2Fil_c",
                      keepout=[(TRANS, "TM2Fil_d")]),
}

# Set in the parent before the workers fork, and read by them.
LAYOUT = None
TOP = None
PLANS = {}


def fail(message):
    sys.exit(f"fill: {message}")


def nm(value):
    return int(round(value * 1000))


def check_rules():
    kit = {}
    for path in KIT_RULE_FILES:
        if not os.path.exists(path):
            fail(f"the kit's rule file {path} is missing")
        with open(path) as handle:
            kit.update(json.load(handle)["drc_rules"])
    if not os.path.exists(KIT_EXTRA_DECK):
        fail(f"the kit's deck {KIT_EXTRA_DECK} is missing")
    with open(KIT_EXTRA_DECK) as handle:
        deck = handle.read()
    for name, rule in DECK_RULES.items():
        found = re.search(r'output\("' + re.escape(rule) + r'", "[^"]*= ([0-9.]+)"\)', deck)
        if not found:
            fail(f"rule {rule} is not in {KIT_EXTRA_DECK}")
        kit[name] = float(found.group(1))
    for name, value in RULES.items():
        if name not in kit:
            fail(f"rule {name} is not in the kit's rule files")
        if abs(float(kit[name]) - value) > 1e-9:
            fail(f"rule {name} is {kit[name]} in the kit, {value} here")


def on_grid(*values):
    return all(nm(value) % GRID == 0 for value in values)


def plan_layer(name, settings):
    """Check one layer's settings against the kit's rules and return its fill plan."""
    fill = FILLS[name]
    space = settings["space"]
    if space < RULES[fill["space"]]:
        fail(f"{name}: space {space} is under {fill['space']} ({RULES[fill['space']]})")
    passes = []
    for width, height in settings["boxes"]:
        if min(width, height) < RULES[fill["min"]] or max(width, height) > RULES[fill["max"]]:
            fail(f"{name}: box {width} x {height} is outside {fill['min']} and {fill['max']}")
        if not on_grid(width, height, space / 2, (width + space) / 2, (height + space) / 2):
            fail(f"{name}: box {width} x {height} with space {space} is off the {GRID} nm grid")
        passes.append((nm(width), nm(height)))
    fit = None
    if "fit" in settings:
        smallest, largest = settings["fit"]
        if smallest < RULES[fill["min"]] or largest > RULES[fill["max"]] or smallest > largest:
            fail(f"{name}: fit {smallest} to {largest} is outside {fill['min']} and {fill['max']}")
        if not on_grid(smallest / 2, largest):
            fail(f"{name}: fit {smallest} to {largest} is off the {GRID} nm grid")
        direction = settings.get("fit_direction", "horizontal")
        if direction not in ("horizontal", "vertical"):
            fail(f"{name}: fit_direction {direction} is neither horizontal nor vertical")
        fit = (nm(smallest), nm(largest), direction)
    keepout = [(layer, RULES[rule]) for layer, rule in fill["keepout"]]
    keepout.append(((fill["layer"], FILLER), space))
    if "drawn" in fill:
        wire_space = settings.get("wire_space", RULES[fill["drawn"]])
        if wire_space < RULES[fill["drawn"]]:
            fail(f"{name}: wire_space {wire_space} is under {fill['drawn']} ({RULES[fill['drawn']]})")
        keepout += [((fill["layer"], 0), wire_space), ((fill["layer"], 2), wire_space)]
        keepout.append((NO_METAL_FILL, 0.0))
    keepout.append(((fill["layer"], NOFILL), 0.0))
    return dict(name=name, layer=fill["layer"], front_end=fill.get("front_end", False), passes=passes,
                space=nm(space), keepout=[(layer, nm(distance)) for layer, distance in keepout],
                edge=nm(settings.get("edge", 0.0)), per_polygon=settings.get("per_polygon", False),
                break_ratio=settings.get("break_ratio", 0.0), fit=fit,
                over_macros=settings.get("over_macros", True), bands=settings.get("blocked_y", []))


def outline(cell, single=True):
    index = LAYOUT.find_layer(*BOUNDARY)
    boxes = [] if index is None else [shape.bbox() for shape in cell.shapes(index).each()]
    if not boxes or (single and len(boxes) > 1):
        fail(f"{cell.name} has {len(boxes)} outline shapes on {BOUNDARY[0]}/{BOUNDARY[1]}")
    box = db.Box()
    for each in boxes:
        box += each
    return box


def instance_boxes(names):
    """Outlines of the top's instances of the named cells, in top coordinates."""
    boxes = db.Region()
    found = set()
    for instance in TOP.each_inst():
        cell = LAYOUT.cell(instance.cell_index)
        if cell.name in names:
            found.add(cell.name)
            for trans in instance.cell_inst.each_trans():
                boxes.insert(outline(cell, single=False).transformed(trans))
    missing = set(names) - found
    if missing:
        fail(f"no instance of {', '.join(sorted(missing))} in {TOP.name}")
    return boxes


def area_of(plan, die, blocks, macros, cells):
    """The region in which a fill box may stand, before the shapes of each tile are taken out."""
    half = plan["space"] // 2
    area = db.Region(die).sized(-max(plan["edge"] - half, 0))
    if not blocks.is_empty():
        area -= blocks.sized(max(plan["edge"] - half, 0))
    if not plan["over_macros"]:
        area -= macros
    if plan["front_end"]:
        area -= cells
    for bottom, top in plan["bands"]:
        distance = dict(plan["keepout"])[(plan["layer"], 0)]
        band = db.Box(die.left, nm(bottom), die.right, nm(top))
        area -= db.Region(band).sized(0, max(distance - half, 0), 2)
    return area


def fitted_size(extent, smallest, largest, space):
    """Box size along a free run of the given extent: one box if it fits, else even boxes or the largest."""
    if extent <= largest:
        return extent - extent % GRID
    count = -(-(extent + space) // (largest + space))
    even = (extent - (count - 1) * space) // count
    even -= even % GRID
    return even if even >= smallest and count * even > (count - 1) * largest else largest


def free_run(body, box, horizontal, reach):
    """How far a box can stretch right (or up) from its lower left corner and stay inside body."""
    if horizontal:
        probe = db.Box(box.left, box.bottom, box.left + reach, box.top)
    else:
        probe = db.Box(box.left, box.bottom, box.right, box.bottom + reach)
    outside = db.Region(probe) - body
    if outside.is_empty():
        return reach
    if horizontal:
        return min(piece.bbox().left for piece in outside.each()) - box.left
    return min(piece.bbox().bottom for piece in outside.each()) - box.bottom


def fit_boxes(area, plan):
    """Boxes sized to the free area, placed from the lower left in windows.

    Each box starts at the smallest size and grows first along the fit
    direction, then across it. Where a free run is longer than the largest box,
    it is shared out evenly if that covers more than largest boxes would.
    """
    smallest, largest, direction = plan["fit"]
    space, half = plan["space"], plan["space"] // 2
    reach = 2 * largest + space
    margin = reach + smallest + space
    body = area.sized(-half)
    seeds = body.sized(-(smallest // 2))
    if seeds.is_empty():
        return []

    # Windows keep the regions small. A box reaches at most into the next
    # window, so each window sees the boxes of its eight neighbours.
    size = 2 * margin
    frame = seeds.bbox()
    placed = {}
    for row, y in enumerate(range(frame.bottom, frame.top + 1, size)):
        for column, x in enumerate(range(frame.left, frame.right + 1, size)):
            window = db.Box(x, y, x + size, y + size)
            free = seeds & db.Region(window)
            if free.is_empty():
                continue
            local = body & db.Region(window.enlarged(margin, margin))
            near = [box for key in ((row + dy, column + dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
                    for box in placed.get(key, [])]
            if near:
                local -= db.Region([box.enlarged(space, space) for box in near])
                free -= db.Region([box.enlarged(space + smallest // 2, space + smallest // 2) for box in near])
            placed[(row, column)] = fit_window(local, free, smallest, largest, direction, space, reach)
    return [(box.left, box.bottom, box.right, box.top) for boxes in placed.values() for box in boxes]


def fit_window(body, seeds, smallest, largest, direction, space, reach):
    boxes = []
    while not seeds.is_empty():
        corner = min((point for seed in seeds.each() for point in seed.each_point_hull()),
                     key=lambda point: (point.y, point.x))
        left = corner.x - smallest // 2
        bottom = corner.y - smallest // 2
        left += -left % GRID
        bottom += -bottom % GRID
        box = db.Box(left, bottom, left + smallest, bottom + smallest)
        if not (db.Region(box) - body).is_empty():
            seeds -= db.Region(db.Box(corner, corner).enlarged(smallest // 2, smallest // 2))
            continue
        for horizontal in ((True, False) if direction == "horizontal" else (False, True)):
            length = fitted_size(free_run(body, box, horizontal, reach), smallest, largest, space)
            if horizontal:
                box = db.Box(left, bottom, left + length, box.top)
            else:
                box = db.Box(left, bottom, box.right, bottom + length)
        boxes.append(box)
        body -= db.Region(box.enlarged(space, space))
        seeds -= db.Region(box.enlarged(space + smallest // 2, space + smallest // 2))
    return boxes


def fill_tile(job):
    """Fill boxes of one layer in one tile, as (left, bottom, right, top) in nm."""
    name, tile = job
    plan = PLANS[name]
    half = plan["space"] // 2
    area = PLANS[name]["area"] & db.Region(tile)
    if area.is_empty():
        return []

    # Shapes near the tile
    reach = max(distance for _, distance in plan["keepout"]) + plan["space"]
    window = area.bbox().enlarged(reach, reach)
    for (layer, datatype), distance in plan["keepout"]:
        index = LAYOUT.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.Region(TOP.begin_shapes_rec_touching(index, window))
        if shapes.is_empty():
            continue
        area -= shapes.sized(max(distance - half, 0)) if distance > half else shapes
    area.merge()

    # Boxes fitted to the free area, where the layer asks for them
    boxes = []
    if plan["fit"]:
        boxes = fit_boxes(area, plan)
        area -= db.Region([db.Box(*box).enlarged(half, half) for box in boxes])

    # Large boxes first, then smaller ones in what is left
    scratch = db.Layout()
    scratch.dbu = LAYOUT.dbu
    holder = scratch.create_cell("holder")
    pattern = scratch.create_cell("pattern")
    for width, height in plan["passes"]:
        if area.is_empty():
            break
        pitch_x, pitch_y = width + plan["space"], height + plan["space"]
        footprint = db.Box(0, 0, pitch_x, pitch_y)
        # Alternate rows or columns are shifted by half a pitch along the box's long side.
        if width >= height:
            row_step, column_step = db.Vector(pitch_x, 0), db.Vector(pitch_x // 2, pitch_y)
        else:
            row_step, column_step = db.Vector(pitch_x, pitch_y // 2), db.Vector(0, pitch_y)
        # Without an origin, each polygon's pattern starts at its lower left corner.
        origin = None if plan["per_polygon"] else db.Point(0, 0)
        # Rings and long L shapes are cut first, so that each straight piece gets its own start.
        pieces = area.dup().break_(0, plan["break_ratio"]) if plan["break_ratio"] else area
        holder.clear_insts()
        holder.fill_region(pieces, pattern.cell_index(), footprint, row_step, column_step, origin,
                           None, db.Vector(), None)
        placed = db.Region()
        for instance in holder.each_inst():
            for trans in instance.cell_inst.each_trans():
                x, y = trans.disp.x, trans.disp.y
                if x % GRID or y % GRID:
                    raise ValueError(f"{name}: fill box at {x} {y} nm is off the {GRID} nm grid")
                boxes.append((x + half, y + half, x + half + width, y + half + height))
                placed.insert(db.Box(x, y, x + pitch_x, y + pitch_y))
        area -= placed
    return boxes


def tiles_of(die, size):
    tiles = []
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            tiles.append(db.Box(x, y, min(x + size, die.right), min(y + size, die.top)))
            x += size
        y += size
    return tiles


def check_top_spacing(blocks):
    """Fill of the blocks must keep the kit's distance from the top's own shapes over them."""
    problems = []
    for name, fill in FILLS.items():
        if "drawn" not in fill:
            continue
        distance = nm(RULES[fill["drawn"]])
        own = db.Region()
        for datatype in (0, 2):
            index = LAYOUT.find_layer(fill["layer"], datatype)
            if index is not None:
                own.insert(TOP.shapes(index))
        own &= blocks.sized(distance)
        index = LAYOUT.find_layer(fill["layer"], FILLER)
        if own.is_empty() or index is None:
            continue
        below = db.Region(TOP.begin_shapes_rec_touching(index, own.bbox())) & blocks
        close = own.separation_check(below, distance).polygons() + (own & below)
        if not close.is_empty():
            problems.append(f"{name}: fill of the blocks within {distance / 1000} um of the top's "
                            f"own shapes at {close.count()} places, inside {close.bbox().to_dtype(LAYOUT.dbu)}")
    return problems


def read_base(path, die, level):
    """The base's layout, checked to be the same level and outline as the input."""
    base = db.Layout()
    try:
        base.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(base.top_cells()) != 1 or base.top_cell().name != level:
        fail(f"{path}: top cells {', '.join(cell.name for cell in base.top_cells())}, not {level} alone")
    if base.dbu != LAYOUT.dbu:
        fail(f"{path}: database unit {base.dbu}, not {LAYOUT.dbu}")
    index = base.find_layer(*BOUNDARY)
    outlines = [] if index is None else [shape.bbox() for shape in base.top_cell().shapes(index).each()]
    if outlines != [die]:
        fail(f"{path}: outline {outlines} differs from the input's {die}")
    return base


def own_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region() if index is None else db.Region(cell.shapes(index))
    region.merged_semantics = False
    texts = set() if index is None else {shape.text.to_s() for shape in cell.shapes(index).each(db.Shapes.STexts)}
    return region, texts


def instance_keys(layout, cell):
    keys = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
               array.na, array.nb)
        keys[key] = keys.get(key, 0) + 1
    return keys


def check_kept(base, kept):
    """Shapes that a kept layer's fill keeps away from must be those of the base.

    The kept fill was drawn against the base, so it can stand only where the
    change left those shapes exactly as they were.
    """
    base_top = base.top_cell()
    changed = {}
    ours, theirs = instance_keys(LAYOUT, TOP), instance_keys(base, base_top)
    for key in set(ours) | set(theirs):
        difference = abs(ours.get(key, 0) - theirs.get(key, 0))
        if difference:
            changed[key[0]] = changed.get(key[0], 0) + difference

    problems = []
    for name in kept:
        plan = PLANS[name]
        layers = sorted({layer for layer, _ in plan["keepout"]} - {(plan["layer"], FILLER)})
        for layer, datatype in layers:
            region, texts = own_shapes(LAYOUT, TOP, layer, datatype)
            base_region, base_texts = own_shapes(base, base_top, layer, datatype)
            if (region.count() != base_region.count() or texts != base_texts
                    or not region.not_in(base_region).is_empty() or not base_region.not_in(region).is_empty()):
                problems.append(f"{name}: the top's own shapes on {layer}/{datatype} differ from the base's")
        for cell_name, number in sorted(changed.items()):
            for layout in (LAYOUT, base):
                if not layout.has_cell(cell_name):
                    continue
                cell = layout.cell(cell_name)
                hits = [f"{layer}/{datatype}" for layer, datatype in layers
                        if layout.find_layer(layer, datatype) is not None
                        and not cell.bbox(layout.find_layer(layer, datatype)).empty()]
                if hits:
                    problems.append(f"{name}: {number} instances of {cell_name} differ from the base's, "
                                    f"with shapes on {', '.join(hits)}")
                    break
    return problems


def main():
    global LAYOUT, TOP
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True, choices=["rx_channel", "slowtime"])
    parser.add_argument("--settings", help="default: flow/<level>/fill.toml")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--layers", help="comma-separated fill layers to draw again, with --keep-from")
    parser.add_argument("--keep-from", help="filled GDS whose fill is kept on every layer not in --layers")
    args = parser.parse_args()
    if bool(args.layers) != bool(args.keep_from):
        fail("--layers and --keep-from go together")
    started = time.time()

    check_rules()
    settings_path = args.settings or os.path.join(os.path.dirname(__file__), "..", "..", "flow", args.level, "fill.toml")
    with open(settings_path, "rb") as handle:
        settings = tomllib.load(handle)

    LAYOUT = db.Layout()
    LAYOUT.read(args.input)
    if len(LAYOUT.top_cells()) != 1:
        fail(f"{args.input} has {len(LAYOUT.top_cells())} top cells")
    TOP = LAYOUT.top_cell()
    if TOP.name != args.level:
        fail(f"{args.input}: top cell {TOP.name}, not {args.level}")
    for fill in FILLS.values():
        index = LAYOUT.find_layer(fill["layer"], FILLER)
        if index is not None and not TOP.shapes(index).is_empty():
            fail(f"{args.input} already has fill in {TOP.name}")
    die = outline(TOP)

    blocks = instance_boxes(settings.get("blocks", []))
    macros = instance_boxes(settings.get("macros", []))
    cells = db.Region()
    for instance in TOP.each_inst():
        for trans in instance.cell_inst.each_trans():
            cells.insert(LAYOUT.cell(instance.cell_index).bbox().transformed(trans))
    cells.merge()

    plans = []
    for name in settings["layers"]:
        if name not in FILLS:
            fail(f"unknown fill layer {name}")
        plan = plan_layer(name, settings[name])
        plan["area"] = area_of(plan, die, blocks, macros, cells)
        PLANS[name] = plan
        plans.append(plan)

    # KEPT FILL
    # The base's fill of every layer not drawn again goes into the top before
    # the tiles are filled, so that the drawn layers keep their distance from it.
    kept = {}
    if args.keep_from:
        listed = [name.strip() for name in args.layers.split(",") if name.strip()]
        unknown = sorted(set(listed) - set(settings["layers"]))
        if unknown:
            fail(f"--layers {', '.join(unknown)}: not among the fill layers of {settings_path}")
        base = read_base(args.keep_from, die, args.level)
        base_top = base.top_cell()
        numbers = {FILLS[name]["layer"]: name for name in FILLS}
        drawn = {FILLS[name]["layer"] for name in listed}
        found = set()
        for index in base.layer_indexes():
            info = base.get_info(index)
            if info.datatype == FILLER and base_top.shapes(index).size():
                found.add(info.layer)
        for name in settings["layers"]:
            LAYOUT.layer(FILLS[name]["layer"], FILLER)
            if name not in listed:
                kept[name] = 0
        for number in sorted(found - drawn):
            if number not in numbers:
                fail(f"{args.keep_from}: fill on layer {number}, which has no fill rules here")
            name = numbers[number]
            if name not in PLANS:
                PLANS[name] = plan_layer(name, settings.get(name, dict(boxes=[], space=RULES[FILLS[name]["space"]])))
            shapes = base_top.shapes(base.find_layer(number, FILLER))
            TOP.shapes(LAYOUT.layer(number, FILLER)).insert(shapes)
            kept[name] = shapes.size()
        empty = [name for name, number in kept.items() if not number]
        if empty:
            fail(f"{args.keep_from} has no fill of {', '.join(empty)} in {base_top.name}")
        problems = check_kept(base, kept)
        if problems:
            print("\n".join(problems))
            fail("kept fill would stand against changed shapes; draw those layers again")
        plans = [plan for plan in plans if plan["name"] in listed]

    # Tiles of every layer, filled in parallel and gathered in a fixed order
    tile_size = nm(settings.get("tile", 200.0))
    jobs = [(plan["name"], tile) for plan in plans for tile in tiles_of(die, tile_size)]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)

    counts = {}
    for (name, _), boxes in zip(jobs, results):
        plan = PLANS[name]
        shapes = TOP.shapes(LAYOUT.layer(plan["layer"], FILLER))
        for box in sorted(boxes):
            shapes.insert(db.Box(*box))
        number, area = counts.get(name, (0, 0))
        counts[name] = (number + len(boxes), area + sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes))

    problems = check_top_spacing(blocks) if not blocks.is_empty() else []

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(TOP.cell_index())
    LAYOUT.write(args.out, options)

    # Kept layers are counted from the copied shapes, so the report covers every layer.
    for name, number in kept.items():
        shapes = TOP.shapes(LAYOUT.find_layer(FILLS[name]["layer"], FILLER))
        counts[name] = (number, sum(shape.area() for shape in shapes.each()))
    die_area = die.area()
    lines = [f"{'layer':10s} {'fill':6s} {'boxes':>8s} {'fill um2':>12s} {'fill %':>7s}"]
    names = settings["layers"] + sorted(set(kept) - set(settings["layers"]))
    for name in names:
        number, area = counts.get(name, (0, 0))
        source = "kept" if name in kept else "drawn"
        lines.append(f"{name:10s} {source:6s} {number:8d} {area * 1e-6:12.1f} {100.0 * area / die_area:7.2f}")
    if kept:
        lines.append(f"drawn again: {', '.join(plan['name'] for plan in plans) or 'none'}")
        lines.append(f"kept from {args.keep_from}: {', '.join(sorted(kept, key=list(FILLS).index))}")
    lines.append(f"{args.out}: {TOP.name}, {len(jobs)} tiles, {time.time() - started:.0f} s")
    text = "\n".join(lines + problems) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if problems:
        fail("fill too close to the top's own shapes")


if __name__ == "__main__":
    main()
