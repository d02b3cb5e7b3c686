#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

PAD_UM = 16.0
PITCH_UM = 50.0
HEIGHTS = 4
LAYER = "M9"
RAILS = ("VDD", "VSS")


class DefError(Exception):
    pass


# BUMP ARRAY
# Each rail has one bump every 50 um in x and y. Both rails share the columns and
# interleave in y with a 25 um offset, so that every column feeds both rails. The first
# column stands FIRST_COLUMN_UM from the west edge, so that its pads cover both rails'
# straps in the 12 um west strip, and the last one covers both rails' first straps in
# the east strip. The rows are centred, VDD taking the odd count.
FIRST_COLUMN_UM = 10.0


def centred(length, count, step):
    return [length / 2.0 + (index - (count - 1) / 2.0) * step for index in range(count)]


def bump_sites(width, height):
    columns = int((width - FIRST_COLUMN_UM - PAD_UM / 2) // PITCH_UM) + 1
    rows = int((height - PAD_UM) // (PITCH_UM / 2)) + 1
    if columns < 2 or rows < 2:
        raise DefError(f"a die of {width:g} x {height:g} um holds no interleaved bump array at a {PITCH_UM:g} um pitch")
    xs = [FIRST_COLUMN_UM + index * PITCH_UM for index in range(columns)]
    ys = centred(height, rows, PITCH_UM / 2)
    sites = {
        "VDD": [(x, y) for y in ys[0::2] for x in xs],
        "VSS": [(x, y) for y in ys[1::2] for x in xs],
    }
    for rail, centres in sites.items():
        for x, y in centres:
            if x - PAD_UM / 2 < 0 or y - PAD_UM / 2 < 0 or x + PAD_UM / 2 > width or y + PAD_UM / 2 > height:
                raise DefError(f"the {rail} pad at ({x:.3f}, {y:.3f}) is not inside the die")
    return sites


# DEF READER
# Only the die area and the special nets' wires on M9 are read. Vias are skipped, because
# their M9 enclosures lie on the straps that they join.

def def_tokens(lines):
    for line in lines:
        yield from line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")
    lines = text.splitlines()

    units = None
    die = None
    start = None
    end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
            if len(numbers) != 4:
                raise DefError(f"cannot read {path}: DIEAREA is not a rectangle")
            die = [float(value) for value in numbers]
        elif words[:1] == ["SPECIALNETS"]:
            start = number + 1
        elif words[:2] == ["END", "SPECIALNETS"]:
            end = number
            break
    if units is None or die is None:
        raise DefError(f"cannot read {path}: no UNITS or DIEAREA")
    if start is None:
        raise DefError(f"cannot read {path}: no SPECIALNETS")
    if end is None:
        raise DefError(f"cannot read {path}: SPECIALNETS has no END")

    boxes = defaultdict(list)
    statement = []
    for token in def_tokens(lines[start:end]):
        if token == ";":
            if statement:
                read_special_net(statement, units, boxes, path)
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"cannot read {path}: the last special net has no closing ';'")
    x0, y0, x1, y1 = (value / units for value in die)
    return (x0, y0, x1, y1), boxes


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise ValueError("expected a point")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("a point has neither two nor three values")
    x = previous[0] if values[0] == "*" else float(values[0])
    y = previous[1] if values[1] == "*" else float(values[1])
    extension = float(values[2]) if len(values) == 3 else 0.0
    return (x, y), extension, close + 1


def read_wire(tokens, index, units, boxes, net):
    layer = tokens[index]
    width = float(tokens[index + 1])
    index += 2
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    points = []
    previous = (0.0, 0.0)
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        if tokens[index] == "(":
            point, extension, index = read_point(tokens, index, previous)
            points.append((point, extension))
            previous = point
        elif tokens[index] == "MASK":
            index += 2
        elif tokens[index] == "DO":
            index += 6
        else:
            index += 1
    if layer == LAYER:
        half = width / 2.0
        for (first, first_extension), (second, second_extension) in zip(points, points[1:]):
            if first[0] == second[0]:
                low, high = sorted((first[1], second[1]))
                box = (first[0] - half, low - first_extension, first[0] + half, high + second_extension)
            elif first[1] == second[1]:
                low, high = sorted((first[0], second[0]))
                box = (low - first_extension, first[1] - half, high + second_extension, first[1] + half)
            else:
                raise ValueError(f"a diagonal {LAYER} wire")
            boxes[net].append(tuple(value / units for value in box))
    return index


def read_special_net(tokens, units, boxes, path):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"cannot read {path}: a special net does not begin with '- name'")
    net = tokens[1]
    index = 2
    try:
        while index < len(tokens):
            if tokens[index] == "NEW":
                index = read_wire(tokens, index + 1, units, boxes, net)
            elif tokens[index] == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    index = read_wire(tokens, index + 2, units, boxes, net)
                elif keyword == "SHIELD":
                    index = read_wire(tokens, index + 3, units, boxes, net)
                elif keyword == "RECT":
                    layer = tokens[index + 2]
                    first, _, after = read_point(tokens, index + 3, (0.0, 0.0))
                    second, _, index = read_point(tokens, after, first)
                    if layer == LAYER:
                        boxes[net].append((min(first[0], second[0]) / units, min(first[1], second[1]) / units,
                                           max(first[0], second[0]) / units, max(first[1], second[1]) / units))
                elif keyword == "POLYGON" and tokens[index + 2] == LAYER:
                    raise ValueError(f"a {LAYER} polygon, which this reader does not take")
                else:
                    index += 2
            else:
                index += 1
    except (ValueError, IndexError) as error:
        raise DefError(f"cannot read {path}: special net {net}: {error}")


# FEED POINTS
# A single point a bump reads far more drop than the pad, because M9 is thin. Each bump
# therefore gets points at four heights across its pad on every strap of its net that
# lies wholly under the pad.

def on_wire(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def feed_points(sites, boxes):
    half = PAD_UM / 2.0
    points = {}
    failures = []
    for rail in RAILS:
        points[rail] = []
        others = [box for net, net_boxes in boxes.items() if net != rail for box in net_boxes]
        for x, y in sites[rail]:
            straps = sorted({(x0 + x1) / 2.0 for x0, y0, x1, y1 in boxes.get(rail, [])
                             if x0 >= x - half and x1 <= x + half and y0 < y + half and y1 > y - half})
            if not straps:
                failures.append(f"{rail} bump at ({x:.3f}, {y:.3f}): no M9 strap of {rail} lies under its pad")
                continue
            group = []
            for strap in straps:
                for step in range(HEIGHTS):
                    height = round(y - half + (step + 0.5) * PAD_UM / HEIGHTS, 3)
                    column = round(strap, 3)
                    if not on_wire(boxes[rail], column, height):
                        failures.append(f"{rail} point ({column:.3f}, {height:.3f}) is off the M9 wires of {rail}")
                    elif on_wire(others, column, height):
                        failures.append(f"{rail} point ({column:.3f}, {height:.3f}) is on an M9 wire of another net")
                    else:
                        group.append((column, height))
            if group:
                points[rail].append(group)
        if not points[rail]:
            failures.append(f"rail {rail} gets no source points")
    return points, failures


def write_toml(path, source, points):
    lines = [f"# Generated by scripts/bump_sources.py from {source}. Do not edit.", "", "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for group in points[rail]:
            lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in group) + ",")
        lines.append("]")
    text = "\n".join(lines) + "\n"
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Supply feed points under the top's bumps, for the sign-off IR check.")
    parser.add_argument("def_file", help="the top's DEF with its supply grid")
    parser.add_argument("--out", required=True, help="TOML file with the [power] sources")
    arguments = parser.parse_args()

    try:
        (x0, y0, x1, y1), boxes = read_def(arguments.def_file)
        if (x0, y0) != (0.0, 0.0):
            raise DefError(f"the die of {arguments.def_file} does not start at the origin")
        sites = bump_sites(x1, y1)
        points, failures = feed_points(sites, boxes)
    except DefError as error:
        print(f"bumps: FAIL: {error}")
        return 1

    for failure in failures:
        print(f"bumps: FAIL: {failure}")
    if failures:
        return 1

    write_toml(arguments.out, arguments.def_file, points)
    for rail in RAILS:
        count = sum(len(group) for group in points[rail])
        print(f"bumps: {rail}: {len(points[rail])} bumps, {count} points on {LAYER}, "
              f"{min(len(group) for group in points[rail])} to {max(len(group) for group in points[rail])} a bump")
    print(f"bumps: {PAD_UM:g} um pads every {PITCH_UM:g} um a rail on a {x1:g} x {y1:g} um die, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
