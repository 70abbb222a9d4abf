#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("rx_channel", "slowtime")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
TOP = "slowtime"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def role(corner):
    return corner.split("_")[0]


# INPUTS
# The top's files come from its own build folder, which for an ECO is not the
# one named after the cell. Each grade has a sign-off run of each level; the
# grades judge the same layouts, so the parasitics come from the first grade's.
def build_folder(args, level):
    return args.top_build if level == TOP else f"build/{level}"


def grades(args):
    return {grade: {TOP: top, LEVELS[0]: partition} for grade, top, partition in args.grade}


def signoff_folder(args, level, grade=None):
    runs = grades(args)
    return runs[grade or next(iter(runs))][level]


def view_names(grade):
    names = [f"lib/{TOP}_{grade}mhz_{mode}_{role(corner)}.lib" for mode in MODES for corner in CORNERS]
    names += [f"sdc/{TOP}_{grade}mhz_{mode}_{role(corner)}.sdc" for mode in MODES for corner in CORNERS]
    return names


def partition_models(args, grade):
    return [Path(args.work) / "partition" / "lib" / f"{LEVELS[0]}_{grade}mhz_func_{role(corner)}.lib" for corner in CORNERS]


def needed(args):
    top = args.top_build
    files = {
        f"{top}/final.gds": f"gds/{TOP}.gds",
        f"{top}/final.def": None,
        f"{top}/final.odb": None,
        "build/rx_channel/final.gds": None,
        "scripts/grade1_setup.py": "grade1/grade1_setup.py",
        "build/grade1/grade1.tcl": "grade1/grade1.tcl",
        "build/grade1/trunk_ndr.tcl": "grade1/trunk_ndr.tcl",
        "build/grade1/grade1.json": "grade1/grade1.json",
    }
    for corner in CORNERS:
        files[f"build/rx_channel/rx_channel_{role(corner)}.lib"] = None
    for level in LEVELS:
        files[f"{build_folder(args, level)}/final.v"] = f"verilog/{level}.v"
        for grade in grades(args):
            files[f"{signoff_folder(args, level, grade)}/report.json"] = None
        for corner in CORNERS:
            files[f"{signoff_folder(args, level)}/parasitics/{corner}.spef"] = f"spef/{level}_{corner}.spef"
    for mode in MODES:
        files[f"constraints/{TOP}_{mode}.sdc"] = f"sdc/source/{TOP}_{mode}.sdc"
    files[f"constraints/{TOP}_common.sdc"] = f"sdc/source/{TOP}_common.sdc"
    for grade in grades(args):
        files[f"constraints/grade_{grade}.sdc"] = f"sdc/source/grade_{grade}.sdc"
    return files


def signoff_run(args, level, grade):
    """Verdict of a level's last sign-off run, and whether the build still holds what it judged."""
    folder = Path(signoff_folder(args, level, grade))
    report = json.loads((folder / "report.json").read_text())
    judged = report.get("inputs", {})
    stale = []
    for path, checksum in sorted(judged.items()):
        if path.startswith("build/") and (not Path(path).exists() or sha256(path) != checksum):
            stale.append(path)

    # A run on another layout would pass the test above, so the run must have
    # judged the very DEF and GDS that the hand-off ships.
    layout = [f"{build_folder(args, level)}/final.{kind}" for kind in ("def", "gds")]
    unjudged = [path for path in layout if path not in judged]

    # report.json carries no date, so the run's own logs give it.
    stamps = set()
    for log in folder.glob("*/*.log"):
        stamps.update(re.findall(r"\b(20\d\d-\d\d-\d\d[ T]\d\d:\d\d:\d\d)", log.read_text(errors="replace")))
    spef = (folder / "parasitics" / f"{CORNERS[0]}.spef").read_text(errors="replace")[:2000]
    written = re.search(r'^\*DATE "([^"]+)"', spef, re.M)
    return {
        "name": report.get("name"),
        "folder": str(folder),
        "top": report.get("top"),
        "verdict": report.get("verdict"),
        "signoff_version": report.get("version"),
        "release": report.get("release"),
        "not_run": report.get("not_run"),
        "last_log_time": max(stamps) if stamps else None,
        "parasitics_written": written.group(1) if written else None,
        "inputs_judged": len(report.get("inputs", {})),
        "build_inputs_changed_since": stale,
        "layout_not_judged": unjudged,
    }


def check(args):
    missing = [path for path in needed(args) if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"missing: {path}")
        sys.exit("the hand-off needs the routed layouts, their sign-off runs and the Grade 1 set-up; build them first")
    faults = []
    for grade, level in ((grade, level) for grade in grades(args) for level in LEVELS):
        run = signoff_run(args, level, grade)
        label = f"{level} at {grade} MHz ({run['folder']}, run {run['name']})"
        if run["top"] != level:
            faults.append(f"{label}: the run timed top {run['top']}, not {level}")
        if run["verdict"] != "PASS":
            faults.append(f"{label}: sign-off verdict {run['verdict']}")
        for path in run["build_inputs_changed_since"]:
            faults.append(f"{label}: {path} differs from the file that sign-off judged")
        for path in run["layout_not_judged"]:
            faults.append(f"{label}: the run did not judge {path}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults and not args.trial:
        sys.exit(1)
    if faults:
        print("trial hand-off: the views are written although the sign-off runs above did not pass, and the manifest says so")
        return
    print(f"inputs present, and every sign-off run of both levels at {' and '.join(grades(args))} MHz passed "
          f"on the files that the build holds (top {args.top_build})")


def collect(args):
    out = Path(args.out)
    for source, target in needed(args).items():
        if target is None:
            continue
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / target)

    # Views written by the router's sessions
    views = [f"lef/{TOP}.lef"] + [view for grade in grades(args) for view in view_names(grade)]
    missing = [view for view in views if not (out / view).is_file()]
    missing += [str(path) for grade in grades(args) for path in partition_models(args, grade) if not path.is_file()]
    if missing:
        sys.exit(f"views not written: {' '.join(missing)}")
    unlisted = sorted(str(path.relative_to(out)) for folder in ("lib", "sdc") for path in (out / folder).glob("*.*")
                      if str(path.relative_to(out)) not in views)
    if unlisted:
        sys.exit(f"views of no grade: {' '.join(unlisted)}")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    files = {}
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.name != "manifest.json":
            files[str(path.relative_to(out))] = {"sha256": sha256(path), "bytes": path.stat().st_size}
    graded = {}
    for grade in grades(args):
        period = re.search(r"^\s*set\s+core_period_ns\s+([0-9.]+)", Path(f"constraints/grade_{grade}.sdc").read_text(), re.M)
        if period is None:
            sys.exit(f"constraints/grade_{grade}.sdc: no core period")
        graded[grade] = {
            "core_period_ns": float(period.group(1)),
            "views": view_names(grade),
            "partition_models": {str(path): sha256(path) for path in partition_models(args, grade)},
            "signoff_runs": {level: signoff_run(args, level, grade) for level in LEVELS},
        }
    manifest = {
        "block": TOP,
        "commit": commit,
        "work_tree_changed": bool(dirty),
        "trial": args.trial,
        "top_build": args.top_build,
        "layout": {path: sha256(path) for path in (f"{args.top_build}/final.def", f"{args.top_build}/final.gds", "build/rx_channel/final.gds")},
        "grades": graded,
        "abstract": {
            "layout": sha256(Path(args.work) / "lef" / f"{TOP}.lef"),
            "handed_over": sha256(out / "lef" / f"{TOP}.lef"),
            "reference": args.lef_reference,
        },
        "files": files,
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"{out}: {len(files)} files and manifest.json, grades {' and '.join(graded)} MHz, "
          f"commit {commit[:12]}{' with uncommitted changes' if dirty else ''}{', TRIAL' if args.trial else ''}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder of the block: inputs, copies and manifest")
    parser.add_argument("step", choices=("check", "collect"))
    parser.add_argument("--top-build", default="build/slowtime", help="folder of the routed top's final files")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("MHZ", "TOP_SIGNOFF", "PARTITION_SIGNOFF"),
                        help="a grade and the sign-off runs of the top and the partition that judged it; the first grade's parasitics are shipped")
    parser.add_argument("--work", default="build/handoff_work", help="where the hand-off wrote the partition's models")
    parser.add_argument("--trial", action="store_true", help="write the views although a sign-off run did not pass, and mark the manifest")
    parser.add_argument("--lef-reference", help="an earlier release's abstract that may be handed over in place of the layout's own")
    parser.add_argument("--out", default="build/handoff")
    args = parser.parse_args()
    if len({grade for grade, _, _ in args.grade}) != len(args.grade):
        sys.exit("a grade is given twice")
    check(args) if args.step == "check" else collect(args)


if __name__ == "__main__":
    main()
