#!/usr/bin/env python3
"""Collect the bench's insert lines of many seeds into a distribution of cycles by move count."""

import argparse
import math
import re
import sys
from pathlib import Path

INSERT = re.compile(r"^INSERT moves (\d+) cycles (\d+) outcome (\w+) traffic TRAFFIC_(\w+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")
MAX_MOVES = 8
JUDGED_TRAFFIC = "RANDOM"


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return float(ordered[middle])
    return (ordered[middle - 1] + ordered[middle]) / 2.0


def read_run(path, problems):
    """Return the inserts of one run as (moves, cycles, outcome, traffic) tuples."""
    inserts = []
    exit_code = None
    passed = False
    if not path.is_file():
        problems.append(f"{path}: no such run log")
        return inserts
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("INSERT"):
            match = INSERT.match(line)
            if not match:
                problems.append(f"{path.name}:{number}: unparsed insert line: {line.strip()}")
                continue
            moves, cycles = int(match.group(1)), int(match.group(2))
            if moves > MAX_MOVES:
                problems.append(f"{path.name}:{number}: {moves} moves, more than {MAX_MOVES}")
            inserts.append((moves, cycles, match.group(3), match.group(4)))
        elif line.startswith("simulator exit"):
            match = EXIT.match(line)
            if not match:
                problems.append(f"{path.name}:{number}: unparsed exit line: {line.strip()}")
                continue
            exit_code = int(match.group(1))
        elif line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            problems.append(f"{path.name}: {line.strip()}")
    if exit_code is None:
        problems.append(f"{path.name}: no simulator exit line")
    elif exit_code != 0:
        problems.append(f"{path.name}: simulator exit {exit_code}")
    if not passed:
        problems.append(f"{path.name}: no BENCH PASS line")
    return inserts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", type=Path)
    parser.add_argument("--expect", type=int, required=True, help="number of runs that must be given")
    parser.add_argument("--limit", type=int, default=512, help="cycles allowed for an insert")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    problems = []
    if len(arguments.logs) != arguments.expect:
        problems.append(f"{len(arguments.logs)} run logs given, {arguments.expect} expected")

    judged = {}
    other = {}
    worst = {}
    for path in sorted(arguments.logs):
        for moves, cycles, outcome, traffic in read_run(path, problems):
            row = "full" if outcome == "full" else str(moves)
            if traffic != JUDGED_TRAFFIC:
                other.setdefault(traffic, []).append(cycles)
                continue
            judged.setdefault(row, []).append(cycles)
            if cycles > worst.get(row, (-1, ""))[0]:
                worst[row] = (cycles, path.stem)
            if cycles > arguments.limit:
                problems.append(f"{path.name}: insert of {moves} moves ({outcome}) took {cycles} cycles, "
                                f"more than {arguments.limit}")

    if not judged:
        problems.append("no insert under random searches was seen")

    rows = sorted((row for row in judged if row != "full"), key=int) + [row for row in judged if row == "full"]
    lines = [f"Inserts under random searches, {len(arguments.logs)} runs, limit {arguments.limit} cycles", ""]
    lines.append(f"{'moves':>6} {'count':>7} {'median':>7} {'p99':>5} {'worst':>6}  worst run")
    for row in rows:
        cycles = judged[row]
        lines.append(f"{row:>6} {len(cycles):>7} {median(cycles):>7.1f} {percentile(cycles, 0.99):>5} "
                     f"{max(cycles):>6}  {worst[row][1]}")
    if judged:
        every = [value for cycles in judged.values() for value in cycles]
        lines.append(f"{'all':>6} {len(every):>7} {median(every):>7.1f} {percentile(every, 0.99):>5} {max(every):>6}")
    for traffic, cycles in sorted(other.items()):
        lines.append(f"not judged: {len(cycles)} inserts under {traffic.lower()} traffic, worst {max(cycles)} cycles")
    lines.append("")
    lines.extend(problems[:20])
    if len(problems) > 20:
        lines.append(f"and {len(problems) - 20} more problems")
    if problems:
        lines.append(f"insert time: FAIL, {len(problems)} problems, first: {problems[0]}")
    else:
        lines.append(f"insert time: PASS, every insert within {arguments.limit} cycles")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
