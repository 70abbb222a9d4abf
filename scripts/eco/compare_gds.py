#!/usr/bin/env python3
"""Compare a change's GDS with its base layer by layer, and fail on a difference outside the allowed layers."""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.lyp")
ALLOWED_PURPOSES = ("drawing", "pin", "filler", "nofill")
WIRING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# Above this many placements of a changed cell, its layers are compared over the whole top.
PLACEMENT_CAP = 20000


def fail(message):
    print(f"compare_gds: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer map {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and "/" in source and "." in name:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layers in {path}")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


class Side:
    """One of the two layouts, with its layers, cells and the multiplicity of each cell in the top."""

    def __init__(self, path):
        self.path = path
        self.layout = read(path)
        self.top = self.layout.top_cell()
        self.layers = {(info.layer, info.datatype): index for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        self.cells = {self.top.name: self.top}
        for index in self.top.called_cells():
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell

        # Placements of each cell in the top, counted top down
        self.count = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            number = self.count.get(index, 0)
            if not number:
                continue
            for instance in self.layout.cell(index).each_inst():
                self.count[instance.cell_index] = self.count.get(instance.cell_index, 0) + number * instance.size()
        self.placement_memo = {}

    def own(self, cell, key):
        """Polygons and texts of one cell's own shapes on one layer."""
        index = self.layers.get(key)
        region = db.Region() if index is None else db.Region(cell.shapes(index))
        region.merged_semantics = False
        texts = {}
        if index is not None:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                texts[shape.text.to_s()] = shape.bbox()
        return region, texts, 0 if index is None else cell.shapes(index).size()

    def instances(self, cell):
        keys = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (self.layout.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                   array.na, array.nb)
            keys.setdefault(key, []).append(instance)
        return keys

    def placements(self, cell):
        """Transformations of a cell into the top, or None when there are more than PLACEMENT_CAP."""
        index = cell.cell_index()
        if index in self.placement_memo:
            return self.placement_memo[index]
        if index == self.top.cell_index():
            result = [db.ICplxTrans()]
        elif self.count.get(index, 0) > PLACEMENT_CAP:
            result = None
        else:
            result = []
            for parent in cell.each_parent_inst():
                above = self.placements(self.layout.cell(parent.parent_cell_index()))
                if above is None:
                    result = None
                    break
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    result += [outer * trans for outer in above]
        self.placement_memo[index] = result
        return result

    def is_wiring(self, cell, names):
        if cell.child_cells():
            return False
        for key, index in self.layers.items():
            if not cell.shapes(index).is_empty() and names.get(key, "").split(".")[0] not in WIRING:
                return False
        return True

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(cell.shapes(index).size() * self.count.get(cell.cell_index(), 0) for cell in self.cells.values())

    def flat(self, key, window):
        """Flat polygons and texts of one layer, within a window or over the whole top."""
        index = self.layers.get(key)
        if index is None:
            region = db.Region()
            region.merged_semantics = False
            return region, []
        iterators = []
        for flags in (db.Shapes.SAll, db.Shapes.STexts):
            if window is None:
                iterators.append(self.top.begin_shapes_rec(index))
            else:
                iterators.append(db.RecursiveShapeIterator(self.layout, self.top, index, window, False))
            iterators[-1].shape_flags = flags
        region = db.Region(iterators[0])
        region.merged_semantics = False
        texts = [item.shape().text.transformed(item.trans()).to_s() for item in iterators[1].each()]
        return region, texts


def counted_difference(first, second):
    """Items of first that are not in second, counting repeats."""
    remaining = dict(second)
    result = 0
    for item, number in first.items():
        result += max(number - remaining.get(item, 0), 0)
    return result


def tally(items):
    counts = {}
    for item in items:
        counts[item] = counts.get(item, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="released GDS")
    parser.add_argument("--change", required=True, help="GDS of the change")
    parser.add_argument("--allow", default="", help="comma-separated layer names that may differ")
    parser.add_argument("--report")
    args = parser.parse_args()
    started = time.time()

    names = layer_names(LAYER_MAP)
    known = {name.split(".")[0] for name in names.values()}
    allowed = [name.strip() for name in args.allow.split(",") if name.strip()]
    unknown = [name for name in allowed if name not in known]
    if unknown:
        fail(f"--allow {', '.join(unknown)}: not a layer of {LAYER_MAP}")

    base, change = Side(args.base), Side(args.change)
    if base.top.name != change.top.name:
        fail(f"top cells differ: {base.top.name} in the base, {change.top.name} in the change")
    if base.layout.dbu != change.layout.dbu:
        fail(f"database units differ: {base.layout.dbu} and {change.layout.dbu}")
    keys = sorted(set(base.layers) | set(change.layers))
    problems = []

    # CELLS AND INSTANCES
    # Cells of wiring alone (the router's vias) may come and go, and their
    # shapes are judged with the layers below. Every other cell must stay
    # and be placed exactly as in the base.
    wiring = {name for side in (base, change) for name, cell in side.cells.items() if side.is_wiring(cell, names)}
    for name in sorted(set(base.cells) - set(change.cells) - wiring):
        problems.append(f"cell {name} is not in the change")
    for name in sorted(set(change.cells) - set(base.cells) - wiring):
        problems.append(f"cell {name} is new in the change")

    windows = {key: [] for key in keys}
    whole = set()
    cell_changes = []
    instance_lines = []
    top_rows = {}
    for name in sorted(set(base.cells) & set(change.cells)):
        cells = (base.cells[name], change.cells[name])

        # Own shapes
        changed_layers = []
        for key in keys:
            (base_region, base_texts, base_count), (change_region, change_texts, change_count) = (
                side.own(cell, key) for side, cell in zip((base, change), cells))
            added = change_region.not_in(base_region)
            removed = base_region.not_in(change_region)
            added_texts = set(change_texts) - set(base_texts)
            removed_texts = set(base_texts) - set(change_texts)
            number_added = added.count() + len(added_texts)
            number_removed = removed.count() + len(removed_texts)
            if name == base.top.name and (base_count or change_count):
                top_rows[key] = (base_count, change_count, number_added, number_removed)
            if not (number_added or number_removed or base_count != change_count):
                continue
            changed_layers.append(f"{key[0]}/{key[1]}")
            boxes = [polygon.bbox() for polygon in added.each()] + [polygon.bbox() for polygon in removed.each()]
            boxes += [change_texts[text] for text in added_texts] + [base_texts[text] for text in removed_texts]
            if base_count != change_count and not boxes:
                boxes = [cells[0].bbox(), cells[1].bbox()]
            for side, cell in zip((base, change), cells):
                placements = side.placements(cell)
                if placements is None:
                    whole.add(key)
                    continue
                windows[key] += [box.transformed(trans) for box in boxes for trans in placements]
        if changed_layers and name != base.top.name:
            cell_changes.append(f"cell {name} differs on {', '.join(changed_layers)}")

        # Instances
        base_keys, change_keys = base.instances(cells[0]), change.instances(cells[1])
        differences = {}
        for side, own_keys, other_keys, column in ((change, change_keys, base_keys, 0),
                                                   (base, base_keys, change_keys, 1)):
            placements = side.placements(side.cells[name])
            for key, instances in own_keys.items():
                extra = len(instances) - len(other_keys.get(key, []))
                if extra <= 0:
                    continue
                differences.setdefault(key[0], [0, 0])[column] += extra
                if placements is None:
                    whole.update(keys)
                    continue
                child = side.cells[key[0]]
                for layer_key, index in side.layers.items():
                    box = child.bbox(index)
                    if box.empty():
                        continue
                    for instance in instances[:extra]:
                        for trans in instance.cell_inst.each_cplx_trans():
                            windows[layer_key] += [box.transformed(outer * trans) for outer in placements]
        for child, (added, removed) in sorted(differences.items()):
            kind = "wiring" if child in wiring else "CELL"
            instance_lines.append(f"{name}: {kind} {child} +{added} -{removed}")
            if child not in wiring:
                problems.append(f"instances of {child} in {name} differ: +{added} -{removed}")
    problems += cell_changes

    # LAYERS OF THE FLAT TOP
    rows = []
    changed_masks = []
    for key in keys:
        counts = [side.flat_count(key) for side in (base, change)]
        if not any(counts):
            continue
        window = None
        if key not in whole:
            if not windows[key]:
                rows.append((key, counts, 0, 0))
                continue
            window = db.Region(windows[key]).sized(1)
        (base_region, base_texts), (change_region, change_texts) = (side.flat(key, window) for side in (base, change))
        added = change_region.not_in(base_region).count() + counted_difference(tally(change_texts), tally(base_texts))
        removed = base_region.not_in(change_region).count() + counted_difference(tally(base_texts), tally(change_texts))
        rows.append((key, counts, added, removed))

    lines = [f"base   {args.base}", f"change {args.change}",
             f"top cell {base.top.name}, allowed: {', '.join(allowed) or 'none'}", "", "Flat top, every layer",
             f"{'layer':22s} {'l/dt':>7s} {'base':>10s} {'change':>10s} {'added':>8s} {'removed':>8s}  verdict"]
    unnamed = []
    for key, (base_count, change_count), added, removed in rows:
        name = names.get(key)
        same = not added and not removed and base_count == change_count
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        layer, _, purpose = (name or "unnamed.").partition(".")
        if same:
            verdict = "same"
        elif name and layer in allowed and purpose in ALLOWED_PURPOSES:
            verdict = "changed-allowed"
        else:
            verdict = "CHANGED NOT ALLOWED"
            problems.append(f"{name or 'unnamed'} {key[0]}/{key[1]} changed: +{added} -{removed}")
        if not same:
            changed_masks.append(f"{name or 'unnamed'} {key[0]}/{key[1]} +{added} -{removed}")
        lines.append(f"{name or 'unnamed':22s} {f'{key[0]}/{key[1]}':>7s} {base_count:10d} {change_count:10d} "
                     f"{added:8d} {removed:8d}  {verdict}")

    lines += ["", "Top cell's own shapes, changed layers",
              f"{'layer':22s} {'l/dt':>7s} {'base':>10s} {'change':>10s} {'added':>8s} {'removed':>8s}"]
    for key, (base_count, change_count, added, removed) in sorted(top_rows.items()):
        if added or removed or base_count != change_count:
            lines.append(f"{names.get(key, 'unnamed'):22s} {f'{key[0]}/{key[1]}':>7s} {base_count:10d} "
                         f"{change_count:10d} {added:8d} {removed:8d}")
    lines += ["", "Instances that differ (cell: kind child +added -removed)"] + (instance_lines or ["none"])
    lines += ["", f"unnamed layers: {', '.join(unnamed) or 'none'}",
              f"changed masks: {'; '.join(changed_masks) or 'none'}",
              f"layers compared over the whole top: {len(whole)}, time {time.time() - started:.0f} s"]
    if problems:
        lines += [f"FAIL: {problem}" for problem in problems]
    else:
        lines.append("PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
