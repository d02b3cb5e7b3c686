#!/usr/bin/env python3
"""Verdict of a level's layout reports against its rows in the pending list."""

import argparse
import re
import sys

SUMMARY = re.compile(r"^layout report of (\S+), (\S+) corner: (PASS|FAIL \(.*\))$")
PORT_SPREAD = re.compile(r"^FAIL clocks: (\S+) registers on paths to and from the ports of \S+ lie (\d+\.\d) ps "
                         r"from the mean of all registers, more than \d+ ps$")
PORT_SPREAD_ITEM = re.compile(r"^(\w+)_port_spread_([A-Z]{2})_(\d+\.\d)ps$")
PREFIX = "layout_report_"


def row_level(name, levels):
    """The longest level that the row's name begins with, since one level's name can begin another's."""
    owners = [level for level in levels if name == PREFIX + level or name.startswith(PREFIX + level + "_")]
    return max(owners, key=len) if owners else None


def read_rows(path, level, levels):
    """Rows of this level as (name, item, reason), and the rows that can't stand."""
    key = PREFIX + level
    rows = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            name = fields[0]
            reason = fields[1] if len(fields) > 1 else ""
            if not name.startswith(PREFIX):
                continue
            if ":" in name:
                problems.append(f"{path}:{number}: row {name} carries a colon, so it reads as a key "
                                f"of the sign-off command; key it as {key}_ITEM")
                continue
            owner = row_level(name, levels)
            if owner is None:
                problems.append(f"{path}:{number}: row {name} names no level of the project "
                                f"({', '.join(sorted(levels))})")
                continue
            if owner != level:
                continue
            if name == key:
                problems.append(f"{path}:{number}: row {name} names the level alone; "
                                f"name the item as {key}_CLOCK_port_spread_CORNER_N.Nps")
                continue
            if not reason:
                problems.append(f"{path}:{number}: row {name} gives no reason")
                continue
            rows.append((name, name[len(key) + 1:], reason))
    return rows, problems


def read_report(corner, path):
    """Failure lines of one corner's report, or a problem if the report can't be read."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"{corner}: report {path} can't be read ({error.strerror})"
    if not lines:
        return None, f"{corner}: report {path} is empty"
    match = SUMMARY.match(lines[-1])
    if not match:
        return None, f"{corner}: report {path} ends in an unparsed line: {lines[-1]}"
    if match.group(2) != corner:
        return None, f"{corner}: report {path} is of the {match.group(2)} corner"
    failures = [line for line in lines[:-1] if line.startswith("FAIL ")]
    if (match.group(3) == "PASS") != (not failures):
        return None, f"{corner}: report {path} ends in {match.group(3)} with {len(failures)} FAIL lines"
    return failures, None


def waiver(row, corner, line):
    """The row's bound if it waives this failure line at this corner, else None."""
    _, item, _ = row
    item_match = PORT_SPREAD_ITEM.match(item)
    line_match = PORT_SPREAD.match(line)
    if not item_match or not line_match:
        return None
    clock, row_corner, bound = item_match.group(1), item_match.group(2), float(item_match.group(3))
    if clock != line_match.group(1) or row_corner != corner or float(line_match.group(2)) > bound:
        return None
    return bound


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level whose reports these are")
    parser.add_argument("--levels", nargs="+", required=True, help="every level of the project")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=PATH")
    args = parser.parse_args()

    key = PREFIX + args.level
    rows, problems = read_rows(args.pending, args.level, set(args.levels) | {args.level})
    for row in rows:
        if not PORT_SPREAD_ITEM.match(row[1]):
            problems.append(f"row {row[0]} names no item that this verdict can match "
                            f"({key}_CLOCK_port_spread_CORNER_N.Nps)")
    rows = [row for row in rows if PORT_SPREAD_ITEM.match(row[1])]

    used = set()
    opened = []
    unread = False
    for entry in args.report:
        corner, _, path = entry.partition("=")
        failures, problem = read_report(corner, path)
        if problem:
            problems.append(problem)
            unread = True
            continue
        for line in failures:
            taken = [(row, waiver(row, corner, line)) for row in rows]
            taken = [(row, bound) for row, bound in taken if bound is not None]
            if taken:
                row, bound = taken[0]
                used.add(row[0])
                opened.append(f"OPEN: {corner}: {line[5:]}; pending {row[0]} (at most {bound:.1f} ps): {row[2]}")
            else:
                problems.append(f"{corner}: {line}")

    for row in rows:
        if row[0] not in used and not unread:
            problems.append(f"{row[0]} stands in {args.pending}, but nothing that it names fails")

    for line in opened:
        print(line)
    for line in problems:
        print(f"FAIL: {line}")
    if problems:
        print(f"layout verdict of {key}: FAIL")
        return 1
    print(f"layout verdict of {key}: {'OPEN' if opened else 'PASS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
