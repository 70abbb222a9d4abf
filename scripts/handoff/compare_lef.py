#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path


# LEF MACRO
def read_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, not one")
    name, body = macros[0]
    header = body[:body.find("  PIN ")] if "  PIN " in body else body
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins.append((pin, [line.strip() for line in pin_body.splitlines() if line.strip()]))
    if not pins:
        sys.exit(f"{path}: no pins")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "text": text,
        "name": name,
        "header": [line.strip() for line in header.splitlines() if line.strip()],
        "pins": pins,
        "obstruction": [line.strip() for line in obstruction.group(1).splitlines() if line.strip()] if obstruction else [],
    }


# PINS AND OUTLINE
# Antenna figures follow the wiring inside the block, so a block laid out again
# keeps its abstract's pins and outline while they change.
def geometry_digest(macro):
    lines = [macro["name"]] + macro["header"]
    for pin, body in macro["pins"]:
        lines.append(f"PIN {pin}")
        lines.extend(line for line in body if not line.startswith("ANTENNA"))
    lines.extend(macro["obstruction"])
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def check_geometry(path, digest_file, label):
    macro = read_macro(path)
    recorded = Path(digest_file).read_text().split()
    if not recorded or len(recorded[0]) != 64:
        sys.exit(f"{digest_file}: no digest")
    digest = geometry_digest(macro)
    antenna = sum(1 for _, body in macro["pins"] for line in body if line.startswith("ANTENNA"))
    rects = sum(sum(1 for line in body if line.startswith("RECT")) for _, body in macro["pins"])
    label = f"{label}: " if label else ""
    print(f"{label}{path}: macro {macro['name']}, {len(macro['pins'])} pins with {rects} rectangles, "
          f"{len(macro['obstruction'])} obstruction lines, {antenna} antenna lines left out")
    print(f"{label}pins and outline sha256 {digest}, recorded {recorded[0]}")
    if digest != recorded[0]:
        print("FAIL the pins, outline or obstructions differ from the recorded abstract's")
        sys.exit(1)
    print(f"{label}the pins, outline and obstructions are the recorded abstract's")


# ANTENNA FIGURES
# A chip that checks its wires on the block's pins with a reference abstract is
# safe on a layout whose own figures are no worse than the reference's: no more
# metal or cut area inside and no higher ratio on any layer, and no less gate or
# diffusion area. A figure on a layer that the reference has none on counts
# against zero.
INSIDE_AREAS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA")
RATIOS = ("ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
DEVICE_AREAS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")


def antenna_figures(body):
    figures = {}
    for line in body:
        if not line.startswith("ANTENNA") or line.startswith("ANTENNAMODEL"):
            continue
        found = re.fullmatch(r"(ANTENNA\w+)\s+([-+0-9.eE]+)(?:\s+LAYER\s+(\S+))?\s*;", line)
        if not found:
            sys.exit(f"unread antenna line: {line}")
        name, value, layer = found.groups()
        if name not in INSIDE_AREAS + RATIOS + DEVICE_AREAS:
            sys.exit(f"antenna figure {name} is not judged: {line}")
        figures.setdefault(name, {})[layer] = float(value)
    return figures


def worse_figures(figures, reference):
    worse = []
    for name in INSIDE_AREAS + RATIOS:
        own, limit = figures.get(name, {}), reference.get(name, {})
        for layer in sorted(own, key=str):
            if own[layer] > limit.get(layer, 0.0) + 1e-9:
                worse.append((name, layer, own[layer], limit.get(layer)))
    for name in DEVICE_AREAS:
        own, limit = max(figures.get(name, {}).values(), default=0.0), max(reference.get(name, {}).values(), default=0.0)
        if own < limit - 1e-9:
            worse.append((name, None, own, limit))
    return worse


def check_within(path, reference_path, label):
    lef, reference = read_macro(path), read_macro(reference_path)
    label = f"{label}: " if label else ""
    if geometry_digest(lef) != geometry_digest(reference):
        print(f"FAIL {label}the pins, outline or obstructions differ from {reference_path}, so the antenna figures can't be compared")
        sys.exit(1)
    reference_pins = dict(reference["pins"])
    changed, faults, kinds = 0, [], {}
    for pin, body in lef["pins"]:
        if body == reference_pins[pin]:
            continue
        changed += 1
        for name, layer, own, limit in worse_figures(antenna_figures(body), antenna_figures(reference_pins[pin])):
            kinds[name] = kinds.get(name, 0) + 1
            where = f" on {layer}" if layer else ""
            faults.append(f"{pin}: {name}{where} {own:g}, reference {'none' if limit is None else f'{limit:g}'}")
    print(f"{label}{path}: {len(lef['pins'])} pins, {changed} with antenna figures other than the reference's")
    for fault in faults[:40]:
        print(f"FAIL {label}{fault}")
    if len(faults) > 40:
        print(f"FAIL {label}and {len(faults) - 40} more")
    if faults:
        pins = len({fault.split(":")[0] for fault in faults})
        print(f"FAIL {label}{pins} pins with a figure worse for a chip's antenna check than {reference_path} states "
              f"({', '.join(f'{name} {count}' for name, count in sorted(kinds.items()))})")
        sys.exit(1)
    print(f"{label}every antenna figure is within {reference_path}, which a chip can check its wires with")


def check_whole_file(path, digest_file, label):
    lines = [line.split() for line in Path(digest_file).read_text().splitlines() if line.strip()]
    if len(lines) < 2 or len(lines[1][0]) != 64:
        sys.exit(f"{digest_file}: no whole-file digest on its second line")
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    label = f"{label}: " if label else ""
    print(f"{label}{path}: sha256 {digest}, recorded {lines[1][0]}")
    if digest != lines[1][0]:
        print(f"FAIL {label}the abstract is not the recorded one byte for byte")
        sys.exit(1)
    print(f"{label}the abstract is the recorded one byte for byte")


def first_difference(lines, other):
    for index, (line, reference) in enumerate(zip(lines, other)):
        if line != reference:
            return f"line {index + 1}: {line} (reference {reference})"
    return f"{len(lines)} lines / {len(other)} lines"


def main():
    parser = argparse.ArgumentParser(description="A LEF abstract against a reference abstract: macro, pins in order, pin shapes and obstructions")
    parser.add_argument("--lef", required=True, help="the abstract under check")
    parser.add_argument("--reference", help="an abstract to compare with byte for byte")
    parser.add_argument("--geometry", help="a file whose first word is the recorded digest of the pins, outline and obstructions")
    parser.add_argument("--print-geometry", action="store_true", help="print the digest of the pins, outline and obstructions")
    parser.add_argument("--within", help="an abstract whose antenna figures the abstract under check must not exceed")
    parser.add_argument("--whole-file", help="a digest file whose second line is the recorded digest of the whole abstract")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    if args.within:
        check_within(args.lef, args.within, args.label)
        return
    if args.whole_file:
        check_whole_file(args.lef, args.whole_file, args.label)
        return
    if args.print_geometry:
        print(f"{geometry_digest(read_macro(args.lef))}  {args.lef}")
        return
    if args.geometry:
        check_geometry(args.lef, args.geometry, args.label)
        return
    if not args.reference:
        sys.exit("give --reference, --geometry, --within, --whole-file or --print-geometry")

    lef = read_macro(args.lef)
    reference = read_macro(args.reference)
    faults = []

    # MACRO
    if lef["name"] != reference["name"]:
        faults.append(f"macro {lef['name']}, reference {reference['name']}")
    if lef["header"] != reference["header"]:
        faults.append(f"macro header differs, {first_difference(lef['header'], reference['header'])}")

    # PINS
    names = [pin for pin, _ in lef["pins"]]
    reference_names = [pin for pin, _ in reference["pins"]]
    for pin in sorted(set(names) - set(reference_names)):
        faults.append(f"pin {pin} is not in the reference")
    for pin in sorted(set(reference_names) - set(names)):
        faults.append(f"pin {pin} of the reference is missing")
    common = [pin for pin in names if pin in reference_names]
    if common != [pin for pin in reference_names if pin in names]:
        moved = next(index for index, (pin, other) in enumerate(zip(common, [pin for pin in reference_names if pin in names])) if pin != other)
        faults.append(f"pin order differs from position {moved + 1} ({common[moved]})")
    reference_bodies = dict(reference["pins"])
    for pin, body in lef["pins"]:
        if pin in reference_bodies and body != reference_bodies[pin]:
            faults.append(f"pin {pin}: {first_difference(body, reference_bodies[pin])}")

    # OBSTRUCTIONS
    if lef["obstruction"] != reference["obstruction"]:
        faults.append(f"obstructions differ, {first_difference(lef['obstruction'], reference['obstruction'])}")

    rects = sum(sum(1 for line in body if line.startswith("RECT")) for _, body in lef["pins"])
    digests = [hashlib.sha256(macro["text"].encode()).hexdigest()[:16] for macro in (lef, reference)]
    label = f"{args.label}: " if args.label else ""
    print(f"{label}{args.lef} sha256 {digests[0]}, reference {args.reference} sha256 {digests[1]}")
    print(f"{label}macro {lef['name']}, {len(names)} pins with {rects} rectangles, {len(lef['obstruction'])} obstruction lines")
    if lef["text"] != reference["text"] and not faults:
        faults.append("the files differ outside the macro")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print(f"{label}the abstract is the reference's, byte for byte, with every pin in the same order and place")


if __name__ == "__main__":
    main()
