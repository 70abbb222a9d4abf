#!/usr/bin/env python3
import argparse
import difflib
import subprocess
import sys
import tempfile
from pathlib import Path


def fail(message):
    sys.exit(f"compare_fold: {message}")


def patched_release(root, commit, patch, copy):
    archive = subprocess.run(["git", "-C", str(root), "archive", commit, "rtl", patch], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(copy)], input=archive.stdout, check=True)

    # Same steps as release 1.4's build: a copy of rtl/ in its own tree, then the patch
    tree = copy / "tree"
    tree.mkdir()
    (copy / "rtl").rename(tree / "rtl")
    with open(copy / patch) as stream:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", str(tree)],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} of {commit} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    leftovers = sorted(str(path.relative_to(tree)) for path in tree.rglob("*") if path.suffix in (".rej", ".orig"))
    if leftovers:
        fail(f"patch left {', '.join(leftovers)}")
    print(f"applied {patch} of {commit}")
    return tree


def files_under(tree):
    if not (tree / "rtl").is_dir():
        fail(f"{tree / 'rtl'} is missing")
    return {path.relative_to(tree).as_posix() for path in (tree / "rtl").rglob("*") if path.is_file()}


def compare(release, current, commit):
    problems = []
    release_files = files_under(release)
    current_files = files_under(current)
    print(f"files: {len(release_files)} in the patched copy of {commit}, {len(current_files)} in {current / 'rtl'}")

    for name in sorted(release_files - current_files):
        problems.append(f"{name}: missing from {current}")
    for name in sorted(current_files - release_files):
        problems.append(f"{name}: not in the patched copy")
    for name in sorted(release_files & current_files):
        old = (release / name).read_bytes()
        new = (current / name).read_bytes()
        if old == new:
            continue
        problems.append(f"{name}: differs")
        diff = difflib.unified_diff(old.decode(errors="replace").splitlines(), new.decode(errors="replace").splitlines(),
                                    f"{commit}/{name}", f"now/{name}", n=0, lineterm="")
        print("\n".join(diff))
    return problems, len(release_files & current_files)


def main():
    parser = argparse.ArgumentParser(description="Compare rtl/ with release 1.4's patched copy of its RTL.")
    parser.add_argument("--release", default="9cea832", help="release 1.4's commit")
    parser.add_argument("--patch", default="eco/dropped_clear/rtl.patch", help="RTL patch in that commit")
    parser.add_argument("--current", default=None, help="folder holding the rtl/ to compare (the repository root by default)")
    arguments = parser.parse_args()

    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if top.returncode != 0:
        fail(f"not in a repository: {top.stderr.strip()}")
    root = Path(top.stdout.strip())
    current = Path(arguments.current) if arguments.current else root

    with tempfile.TemporaryDirectory(prefix="compare_fold_") as work:
        release = patched_release(root, arguments.release, arguments.patch, Path(work))
        problems, common = compare(release, current, arguments.release)

    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print(f"FOLD COMPARISON FAIL: {len(problems)} of the files differ, are missing or are extra")
        return 1
    print(f"FOLD COMPARISON PASS: all {common} files of rtl/ are identical to the patched copy of {arguments.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
