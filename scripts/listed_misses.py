#!/usr/bin/env python3
"""Hold a check's printed misses to the items and figures that its row in signoff/pending lists."""
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

FIGURE = r"-?\d+(?:\.\d+)?"
MISS = re.compile(rf"^MISS (\S+) ({FIGURE})(?: .*)?$")
ENTRY = re.compile(rf"^(\S+) ({FIGURE})$")
SENTENCE = "Listed: "


def read_rows(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, *reason = line.split(None, 1)
        if key in rows:
            raise ValueError(f"{path}:{number}: a second row for {key}")
        rows[key] = "".join(reason).strip()
    return rows


def listed_items(reason):
    """{item: figure} of the sentence 'Listed: ITEM FIGURE, ITEM FIGURE.' that ends a row's reason."""
    if reason.count(SENTENCE) != 1 or not reason.endswith("."):
        raise ValueError(f"the reason does not end with one sentence '{SENTENCE}ITEM FIGURE, ITEM FIGURE.'")
    items = {}
    for entry in reason[reason.index(SENTENCE) + len(SENTENCE):-1].split(", "):
        match = ENTRY.match(entry)
        if not match:
            raise ValueError(f"the listed entry '{entry}' is not ITEM FIGURE")
        if match.group(1) in items:
            raise ValueError(f"{match.group(1)} is listed twice")
        items[match.group(1)] = Decimal(match.group(2))
    return items


def printed_misses(lines):
    misses = []
    for line in lines:
        if re.match(r"MISS\b", line):
            match = MISS.match(line)
            if not match:
                raise ValueError(f"unreadable miss line '{line}'")
            misses.append((match.group(1), Decimal(match.group(2))))
    return misses


def judge(measured, listed, worse):
    """Every measured miss listed and no worse than its figure, and every listed item measured."""
    problems = []
    for item, figure in measured:
        if item not in listed:
            problems.append(f"{item} misses at {figure} and is not listed")
        elif (figure - listed[item]) * (1 if worse == "higher" else -1) > 0:
            problems.append(f"{item} misses at {figure}, worse than its listed {listed[item]}")
    seen = {item for item, _ in measured}
    for item, figure in listed.items():
        if item not in seen:
            problems.append(f"{item} is listed at {figure} but no longer misses: take it out of the row")
    return problems


def check(args):
    try:
        row = read_rows(args.pending).get(args.key)
        lines = Path(args.output).read_text().splitlines()
    except (OSError, ValueError) as error:
        return [str(error)]
    if row is None:
        return [] if args.status == 0 else [f"the check failed and {args.pending} has no row for it"]
    try:
        listed = listed_items(row)
    except ValueError as error:
        return [f"its row in {args.pending} can't be read: {error}"]
    if args.status == 0:
        return [f"listed in {args.pending} but nothing misses: remove the row"]

    # A check stops before its summary line when it could not judge every item, so its failure is never
    # one of the listed misses.
    if not any(re.search(args.summary, line) for line in lines):
        return [f"the check ended without its summary line ({args.summary}), so no row can cover its failure"]
    try:
        measured = printed_misses(lines)
    except ValueError as error:
        return [str(error)]
    return judge(measured, listed, args.worse)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="the check's key in the pending list, as port_delays")
    parser.add_argument("pending", help="the pending list, signoff/pending")
    parser.add_argument("output", help="the check's captured output")
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--worse", choices=("higher", "lower"), required=True,
                        help="which way a figure of this check gets worse")
    parser.add_argument("--summary", required=True, help="pattern of the line that ends a judged run that failed")
    args = parser.parse_args()
    problems = check(args)
    for problem in problems:
        print(f"{args.key}: {problem}")
    if problems:
        print(f"{args.key}: FAIL against {args.pending}")
        return 1
    if args.status:
        print(f"{args.key}: misses as listed in {args.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
