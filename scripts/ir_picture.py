#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE_NAME = "gen_tile[{}].u_tile"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# INPUTS

def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    names = []
    values = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != HEADER:
        raise InputError(f"cannot read {path}: the header is not {','.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0]:
                raise ValueError
            values.append((float(fields[3]), float(fields[4]), float(fields[5])))
        except ValueError:
            raise InputError(f"cannot read {path} line {number}: {line[:80]!r}")
        names.append(plain(fields[0]))
    if not values:
        raise InputError(f"{path} has no rows")
    table = np.array(values)
    if not np.all(np.isfinite(table)):
        raise InputError(f"cannot read {path}: a value is not a number")
    return np.array(names), table[:, 0], table[:, 1], table[:, 2]


def def_statements(path, section):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    header = {}
    statements = []
    inside = False
    ended = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
                elif words[0] == section:
                    inside = True
                if section is None and len(header) == 2:
                    break
                continue
            if words[:2] == ["END", section]:
                ended = True
                break
            current.extend(words)
            if current[-1] == ";":
                statements.append(current)
                current = []
    if "units" not in header or len(header.get("die", [])) != 4:
        raise InputError(f"cannot read {path}: no UNITS or rectangular DIEAREA")
    if section and not ended:
        raise InputError(f"cannot read {path}: no complete {section} section")
    units = header["units"]
    x0, y0, x1, y1 = (value / units for value in header["die"])
    return (x0, y0, x1, y1), units, statements


def read_tiles(path, count, master):
    die, units, statements = def_statements(path, "COMPONENTS")
    placed = {}
    for words in statements:
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(words))
        if match is None:
            raise InputError(f"cannot read {path}: {plain(words[1])} is not placed")
        placed[plain(words[1])] = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
    tiles = []
    for index in range(count):
        name = TILE_NAME.format(index)
        if name not in placed:
            raise InputError(f"no tile {name} in {path}")
        tiles.append((name, *placed[name]))
    return die, tiles


def read_share(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"cannot read limits.ir_drop_pct from {path}: {error}")


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        points = {rail: np.array([(float(x), float(y)) for _, x, y in sources[rail]]) for rail in RAILS}
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"cannot read power.sources from {path}: {error}")
    for rail in RAILS:
        if len(points[rail]) == 0:
            raise InputError(f"{path} has no {rail} sources")
    return points


# PLACEMENT
# A DEF location is the lower left corner of the placed outline. FS is the mirror about
# the x axis (MX), which the south row uses.

def place(x, y, origin_x, origin_y, orientation, width, height):
    if orientation == "N":
        return origin_x + x, origin_y + y
    if orientation == "FS":
        return origin_x + x, origin_y + height - y
    if orientation == "FN":
        return origin_x + width - x, origin_y + y
    if orientation == "S":
        return origin_x + width - x, origin_y + height - y
    raise InputError(f"tile orientation {orientation} is not handled")


# DROP ACROSS BOTH LEVELS

def combine(rail, supply, top, tile, tiles, tile_size):
    def drop(voltage):
        return supply - voltage if rail == "VDD" else voltage

    top_names, top_x, top_y, top_voltage = top
    _, tile_x, tile_y, tile_voltage = tile
    if rail == "VDD" and max(top_voltage.max(), tile_voltage.max()) > supply * 1.0001:
        raise InputError(f"a VDD node is above the {supply:g} V supply, so the supply is wrong")
    top_drop = drop(top_voltage)
    tile_drop = drop(tile_voltage)

    tile_names = {name for name, *_ in tiles}
    own = ~np.isin(top_names, list(tile_names))
    points = [(top_x[own], top_y[own], top_drop[own])]
    per_tile = []
    for name, origin_x, origin_y, orientation in tiles:
        rows = np.flatnonzero(top_names == name)
        if len(rows) == 0:
            raise InputError(f"the top run has no {rail} row for {name}")
        x, y = place(tile_x, tile_y, origin_x, origin_y, orientation, *tile_size)
        if len(rows) == 1:
            offset = np.full(len(x), top_drop[rows[0]])
        else:
            nearest = np.argmin((x[:, None] - top_x[rows]) ** 2 + (y[:, None] - top_y[rows]) ** 2, axis=1)
            offset = top_drop[rows][nearest]
        total = tile_drop + offset
        points.append((x, y, total))
        worst = int(np.argmax(total))
        per_tile.append({"name": name, "top": float(offset.max()), "tile": float(tile_drop.max()),
                         "total": float(total[worst]), "at": (float(x[worst]), float(y[worst]))})

    x = np.concatenate([part[0] for part in points])
    y = np.concatenate([part[1] for part in points])
    total = np.concatenate([part[2] for part in points])
    worst = int(np.argmax(total))
    return {
        "tile": float(tile_drop.max()),
        "top": float(top_drop.max()),
        "total": float(total[worst]),
        "at": (float(x[worst]), float(y[worst])),
        "points": (x, y, total),
        "tiles": per_tile,
    }


# PICTURE

COLOURS = np.array([(20, 30, 110), (30, 100, 210), (40, 175, 130), (235, 215, 60), (245, 120, 30)], float)
OVER = np.array((215, 25, 120), float)
EMPTY = np.array((55, 55, 60), float)
WHITE = np.array((255, 255, 255), float)


def colour(fraction):
    fraction = np.clip(fraction, 0.0, None)
    scaled = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(scaled.astype(int), len(COLOURS) - 2)
    weight = (scaled - low)[..., None]
    result = COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight
    result[fraction > 1.0] = OVER
    return result


def text_alpha(text, size):
    import klayout.db as db
    region = db.TextGenerator.default_generator().text(text, 0.001, float(size))
    box = region.bbox()
    width = int(box.right / 1000) + 2
    height = int(size) + 2
    raster = region.rasterize(db.Point(0, -int(size * 150)), db.Vector(1000, 1000), width, height)
    return np.array(raster, float)[::-1] / 1e6


def draw_text(image, text, left, top, size, tone=WHITE):
    alpha = text_alpha(text, size)[..., None]
    rows = min(alpha.shape[0], image.shape[0] - top)
    columns = min(alpha.shape[1], image.shape[1] - left)
    area = image[top:top + rows, left:left + columns]
    area[:] = area * (1 - alpha[:rows, :columns]) + tone * alpha[:rows, :columns]


def draw_box(image, left, top, right, bottom, tone, thickness=1):
    left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
    image[top:top + thickness, left:right + 1] = tone
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = tone
    image[top:bottom + 1, left:left + thickness] = tone
    image[top:bottom + 1, right - thickness + 1:right + 1] = tone


def raster(points, die, scale, total_pct_volts):
    x, y, drop = points
    width = int(round(die[2] * scale))
    height = int(round(die[3] * scale))
    grid = np.full((height, width), -np.inf)
    column = np.clip((x * scale).astype(int), 0, width - 1)
    row = np.clip(((die[3] - y) * scale).astype(int), 0, height - 1)
    np.maximum.at(grid, (row, column), drop)

    # Cell pins are sparser than the pixels, so empty pixels next to filled ones take
    # the worst neighbour, up to about 1.5 um. SRAMs and empty areas stay grey.
    for _ in range(int(round(1.5 * scale))):
        empty = np.isneginf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    image = np.empty((height, width, 3))
    filled = ~np.isneginf(grid)
    image[~filled] = EMPTY
    image[filled] = colour(grid[filled] / total_pct_volts)
    return image


def picture(path, die, tiles, tile_size, sources, results, supply, shares, scale):
    total_volts = supply * sum(shares.values()) / 100.0
    panel_width = int(round(die[2] * scale))
    panel_height = int(round(die[3] * scale))
    margin = 20
    title = 44
    caption = 32
    bar_left = margin + panel_width + 40
    width = bar_left + 260
    height = title + len(RAILS) * (caption + panel_height + margin) + margin
    image = np.full((height, width, 3), 28.0)

    draw_text(image, f"STATIC IR DROP AT SS, {supply:.2f} V: TOP RUN PLUS EACH TILE'S OWN RUN", margin, 12, 20)
    half_pad = bump_sources.PAD_UM / 2.0
    sites = bump_sources.bump_sites(die[2], die[3])
    for number, rail in enumerate(RAILS):
        result = results[rail]
        top = title + number * (caption + panel_height + margin) + caption
        draw_text(image, f"{rail}   TILE {100 * result['tile'] / supply:.2f} %   TOP {100 * result['top'] / supply:.2f} %"
                  f"   BOTH LEVELS {100 * result['total'] / supply:.2f} %", margin, top - caption + 6, 18)
        panel = raster(result["points"], die, scale, total_volts)

        def to_pixel(x, y):
            return x * scale, (die[3] - y) * scale

        for name, origin_x, origin_y, orientation in tiles:
            left, bottom = to_pixel(origin_x, origin_y)
            right, upper = to_pixel(origin_x + tile_size[0], origin_y + tile_size[1])
            draw_box(panel, left, upper, right - 1, bottom - 1, np.array((150, 150, 150)))
            draw_text(panel, re.sub(r"gen_tile\[(\d+)\].*", r"TILE \1", name), int(left) + 4, int(upper) + 4, 12,
                      np.array((200, 200, 200)))
        for x, y in sites[rail]:
            left, upper = to_pixel(x - half_pad, y + half_pad)
            right, bottom = to_pixel(x + half_pad, y - half_pad)
            draw_box(panel, left, upper, right, bottom, WHITE)
        for x, y in sources[rail]:
            column, row = (int(value) for value in to_pixel(x, y))
            panel[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = WHITE
        column, row = (int(value) for value in to_pixel(*result["at"]))
        for step in range(-6, 7):
            for dx, dy in ((step, step), (step, -step)):
                if 0 <= row + dy < panel_height and 0 <= column + dx < panel_width:
                    panel[row + dy, column + dx] = WHITE
        draw_box(panel, 0, 0, panel_width - 1, panel_height - 1, np.array((200, 200, 200)))
        image[top:top + panel_height, margin:margin + panel_width] = panel

    # Colour bar from zero to 120% of the total budget, marked at each level's share
    # and at the total.
    bar_top = title + caption
    bar_bottom = height - margin - caption
    span = 1.2
    fractions = (bar_bottom - np.arange(bar_top, bar_bottom + 1)) / (bar_bottom - bar_top) * span
    image[bar_top:bar_bottom + 1, bar_left:bar_left + 36] = colour(fractions)[:, None, :]
    total_pct = sum(shares.values())
    marks = [(0.0, "0 %")] + [(shares["tile"], f"{shares['tile']:g} % TILE"),
                              (shares["top"], f"{shares['top']:g} % TOP"),
                              (total_pct, f"{total_pct:g} % TOTAL")]
    for value, label in marks:
        row = int(round(bar_bottom - value / total_pct / span * (bar_bottom - bar_top)))
        image[row:row + 2, bar_left - 6:bar_left + 44] = WHITE
        draw_text(image, label, bar_left + 52, max(row - 8, 0), 16)
    draw_text(image, "OF THE SUPPLY", bar_left, bar_top - 24, 14)
    draw_text(image, "WHITE SQUARES: BUMPS", bar_left, bar_bottom + 8, 12)
    draw_text(image, "X: WORST", bar_left, bar_bottom + 24, 12)

    write_png(path, np.clip(image, 0, 255).astype(np.uint8))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# SUMMARY

def summary(results, supply, shares, arguments):
    def figure(volts):
        return f"{1000 * volts:6.2f} mV {100 * volts / supply:5.2f} %"

    lines = [
        f"Static IR drop at SS across both levels, supply {supply:.3f} V.",
        f"Budget: tile {shares['tile']:g} %, top {shares['top']:g} %, total {sum(shares.values()):g} % of the supply.",
        f"Top run: {arguments.top_ir}. Tile run: {arguments.tile_ir}. Layout: {arguments.top_def}.",
        "",
        "rail  tile               top                both levels        at (um)",
    ]
    for rail in RAILS:
        result = results[rail]
        lines.append(f"{rail:4}  {figure(result['tile'])}  {figure(result['top'])}  {figure(result['total'])}"
                     f"  ({result['at'][0]:.1f}, {result['at'][1]:.1f})")
    for rail in RAILS:
        lines += ["", f"{rail} by tile: top drop at the tile, the tile's own worst, both", ""]
        for entry in results[rail]["tiles"]:
            lines.append(f"  {entry['name']:18} {figure(entry['top'])}  {figure(entry['tile'])}  {figure(entry['total'])}")
    lines += [
        "",
        "The top run gives the drop at each tile as the node of its instance. The tile run holds the",
        "tile's M9 pins at the supply, so the two drops add. Pass or fail is judged by the sign-off",
        "command at each level, not here.",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Picture and summary of the static IR drop across the top and its tiles.")
    parser.add_argument("--top-def", required=True, help="the top's DEF, for the die and the tiles' placement")
    parser.add_argument("--tile-def", required=True, help="the tile's DEF, for its outline")
    parser.add_argument("--top-ir", required=True, help="folder with the top run's VDD and VSS voltage files")
    parser.add_argument("--tile-ir", required=True, help="folder with the tile run's VDD and VSS voltage files")
    parser.add_argument("--sources", required=True, help="TOML with the top's [power] sources")
    parser.add_argument("--top-limits", required=True, help="the top's limits, for its share of the drop")
    parser.add_argument("--tile-limits", required=True, help="the tile's limits, for its share of the drop")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--tile-master", default="bank_tile")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        die, tiles = read_tiles(arguments.top_def, arguments.tiles, arguments.tile_master)
        tile_die, _, _ = def_statements(arguments.tile_def, None)
        tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
        shares = {"tile": read_share(arguments.tile_limits), "top": read_share(arguments.top_limits)}
        sources = read_sources(arguments.sources)
        results = {}
        for rail in RAILS:
            top = read_voltages(os.path.join(arguments.top_ir, f"{rail}.voltage.csv"))
            tile = read_voltages(os.path.join(arguments.tile_ir, f"{rail}.voltage.csv"))
            results[rail] = combine(rail, arguments.supply, top, tile, tiles, tile_size)
        lines = summary(results, arguments.supply, shares, arguments)
        picture(arguments.png, die, tiles, tile_size, sources, results, arguments.supply, shares, arguments.scale)
    except (InputError, bump_sources.DefError, OSError) as error:
        print(f"ir picture: FAIL: {error}")
        return 1

    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for rail in RAILS:
        result = results[rail]
        for level in ("tile", "top", "total"):
            name = "both levels" if level == "total" else level
            print(f"ir picture: {rail} {name}: {1000 * result[level]:.2f} mV, "
                  f"{100 * result[level] / arguments.supply:.2f} % of {arguments.supply:g} V")
    print(f"ir picture: written {arguments.png} and {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
