#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "scan_shift"))
import cell_models

PARTITION = "rx_channel"
TOP = "slowtime"
MACROS = {
    PARTITION: ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
    TOP: ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
}
SIMULATION_SECONDS = 900


class CheckFailed(Exception):
    pass


# SOURCES
# A level's RTL comes whole from its own root, which holds rtl/. A root or netlist
# given for a level must exist, and the frozen one never stands in for it.
def rtl_sources(level, roots):
    root = Path(roots.get(level, REPO)).resolve()
    folders = ["common", "generated", PARTITION] + ([TOP] if level == TOP else [])
    sources = []
    for folder in folders:
        found = sorted((root / "rtl" / folder).glob("*.sv"))
        if not found:
            raise CheckFailed(f"no RTL in {root / 'rtl' / folder}")
        sources += found
    return sources


def netlist_sources(level, given):
    levels = [level] + ([PARTITION] if level == TOP else [])
    sources = []
    for name in levels:
        path = Path(given[name]) if name in given else REPO / "build" / name / "synth.v"
        if not path.is_file():
            hint = "" if name in given else f" (run make synth-{name})"
            raise CheckFailed(f"no synthesized netlist {path}{hint}")
        sources.append(path.resolve())
    return sources


def run(level, kind, force_x, build, roots, given):
    name = f"{level}_{kind}" + (f"_x_{force_x}" if force_x else "")
    out = build / name
    out.mkdir(parents=True, exist_ok=True)

    if kind == "rtl":
        cells = [cell_models.STDCELL_DIR / "sg13g2_udp.v", cell_models.STDCELL_DIR / "sg13g2_stdcell.v"]
        design = rtl_sources(level, roots)
        print(f"  RTL under {Path(roots.get(level, REPO)).resolve() / 'rtl'}")
    else:
        cells = cell_models.delayed_copy(build / "models")
        design = netlist_sources(level, given)
        print(f"  netlists {' '.join(str(path) for path in design)}")
    lines = ["+define+FUNCTIONAL", f"+incdir+{HERE}"]
    if force_x:
        lines.append(f"+define+FORCE_X={force_x}")
    lines += [str(path) for path in cells + cell_models.sram_models(MACROS[level]) + design]
    lines.append(str(HERE / f"{level}_tb.sv"))
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = out / "simulation.log"
    try:
        result = subprocess.run([str(REPO / "tools" / "simulate"), str(file_list), "tb", str(log), kind],
                                timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{name}: simulation ran past {SIMULATION_SECONDS} s")
    text = log.read_text() if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("CONTROL", "DATA", "ACTIVITY")) or "rror" in line:
            print(f"  {line}")
    if result.returncode != 0 or "FOUR STATE PASS" not in text:
        raise CheckFailed(f"{name}: failed (exit {result.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=[PARTITION, TOP])
    parser.add_argument("--kinds", default="rtl,netlist")
    parser.add_argument("--force-x", metavar="PORT")
    parser.add_argument("--rtl-root", action="append", default=[], metavar="LEVEL=FOLDER")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--build", default=str(REPO / "build" / "checks" / "fourstate"))
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    roots = dict(item.split("=", 1) for item in arguments.rtl_root)
    given = dict(item.split("=", 1) for item in arguments.netlist)
    passed = 0
    failed = 0
    for level in arguments.levels:
        for kind in arguments.kinds.split(","):
            print(f"{level} {kind}:")
            try:
                run(level, kind, arguments.force_x, build, roots, given)
                print(f"{level} {kind}: PASS")
                passed += 1
            except (CheckFailed, OSError) as error:
                print(f"{level} {kind}: FAIL: {error}")
                failed += 1
    print(f"four-state: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
