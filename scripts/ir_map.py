#!/usr/bin/env python3
# IR drop maps of the sign-off runs

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 600
LEVELS = 32
WORST_LISTED = 5

FONT = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|####.|#....|#....",
    "q": ".....|.....|.##.#|#..##|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
}

# Palette: the colour scale, then the fixed colours
SCALE_ANCHORS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
                 (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
WHITE, BLACK, EMPTY, FRAME, MARK = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3, LEVELS + 4


class MapError(Exception):
    pass


def palette():
    colours = []
    for index in range(LEVELS):
        position = index / (LEVELS - 1)
        for (low, low_colour), (high, high_colour) in zip(SCALE_ANCHORS, SCALE_ANCHORS[1:]):
            if low <= position <= high:
                weight = (position - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour)))
                break
    colours += [(255, 255, 255), (0, 0, 0), (228, 228, 228), (110, 110, 110), (230, 0, 0)]
    return colours


def write_png(path, pixels, colours):
    height, width = pixels.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = np.zeros((height, width + 1), dtype=np.uint8)
    rows[:, 1:] = pixels
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", bytes(value for colour in colours for value in colour)))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(pixels, text, left, top, scale, colour, background=None):
    if background is not None:
        fill(pixels, left - 2 * scale, top - 2 * scale, text_width(text, scale) + 3 * scale, 11 * scale, background)
    for position, char in enumerate(text):
        if char not in FONT:
            raise MapError(f"no glyph for {char!r} in {text!r}")
        glyph = np.array([[bit == "#" for bit in row] for row in FONT[char].split("|")])
        glyph = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        x = left + position * 6 * scale
        region = pixels[top:top + glyph.shape[0], x:x + glyph.shape[1]]
        region[glyph[:region.shape[0], :region.shape[1]]] = colour


def fill(pixels, left, top, width, height, colour):
    pixels[max(top, 0):max(top + height, 0), max(left, 0):max(left + width, 0)] = colour


def read_report(level_dir):
    path = os.path.join(level_dir, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read {path}: {error}")
    level = report.get("top")
    figures = report.get("figures", {})
    try:
        drop_mv = float(figures["ir_drop_mv"]["value"] if isinstance(figures["ir_drop_mv"], dict) else figures["ir_drop_mv"])
        drop_pct = float(figures["ir_drop_pct"]["value"] if isinstance(figures["ir_drop_pct"], dict) else figures["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise MapError(f"{path} gives no ir_drop_mv and ir_drop_pct figures")
    if not level or drop_pct <= 0:
        raise MapError(f"{path} names no top or gives a drop of {drop_pct} %")

    # The worst rail's drop in mV and in percent give the supply
    supply_mv = drop_mv / drop_pct * 100
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    return level, supply_mv, items


def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"missing {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != HEADER:
            raise MapError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise MapError(f"{path} line {number}: cannot parse {row}: {error}")
            names.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise MapError(f"{path} holds no points")
    return names, np.array(xs), np.array(ys), np.array(volts)


def rail_drop(level_dir, level, rail, supply_mv, items):
    path = os.path.join(level_dir, "ir", f"{rail}.voltage.csv")
    names, xs, ys, volts = read_voltages(path)

    # A ground rail rises from 0 V, a supply rail falls from the supply
    ground = volts.max() * 1000 < supply_mv / 2
    drops = volts * 1000 if ground else supply_mv - volts * 1000
    worst = int(np.argmax(drops))
    figures = {"level": level, "rail": rail, "path": path, "points": len(drops), "supply_mv": supply_mv,
               "mean_mv": float(drops.mean()), "worst_mv": float(drops[worst]),
               "worst_pct": float(drops[worst] / supply_mv * 100), "x": float(xs[worst]), "y": float(ys[worst]),
               "instance": names[worst]}

    # The report's own figure for the rail must agree, else the files come from another run
    match = re.search(r"([\d.]+) mV", items.get(f"drop/{rail}", ""))
    if not match:
        raise MapError(f"{level}: report.json gives no drop/{rail} in mV")
    reported = float(match.group(1))
    if abs(reported - figures["worst_mv"]) > 0.01 * reported + 0.005:
        raise MapError(f"{path}: worst drop {figures['worst_mv']:.3f} mV, report.json {reported} mV")
    print(f"ir_map: {level} {rail}: {len(drops)} points, worst {figures['worst_mv']:.3f} mV "
          f"({figures['worst_pct']:.3f} %) at ({figures['x']:.3f}, {figures['y']:.3f}) um, {names[worst]}")

    order = np.argsort(-drops, kind="stable")
    listed, seen = [], set()
    for index in order:
        if names[index] in seen:
            continue
        seen.add(names[index])
        listed.append((float(drops[index]), float(xs[index]), float(ys[index]), names[index]))
        if len(listed) == WORST_LISTED:
            break
    figures["listed"] = listed
    return figures, xs, ys, drops


# Largest value within a square window of the given radius; -1 marks an empty pixel
def window_max(grid, radius):
    height, width = grid.shape
    padded = np.pad(grid, radius, constant_values=-1.0)
    return np.max([padded[radius + dy:radius + dy + height, radius + dx:radius + dx + width]
                   for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)], axis=0)


def draw_map(path, figures, xs, ys, drops):
    width_um = math.ceil(xs.max())
    height_um = math.ceil(ys.max())
    scale = MAP_PIXELS / max(width_um, height_um)
    map_width = max(1, round(width_um * scale))
    map_height = max(1, round(height_um * scale))

    # Bin the points: each pixel shows the worst drop within it
    columns = np.clip((xs * scale).astype(int), 0, map_width - 1)
    rows = np.clip(((height_um - ys) * scale).astype(int), 0, map_height - 1)
    grid = np.full((map_height, map_width), -1.0)
    np.maximum.at(grid, (rows, columns), drops)

    # Close single-pixel gaps between rows of cells from their neighbours
    grid = np.where(grid < 0, window_max(grid, 1), grid)

    # Enlarge lone points, such as a macro's single supply pin, so that they show
    occupied = np.pad((grid >= 0).astype(int), 3)
    crowd = sum(occupied[3 + dy:3 + dy + map_height, 3 + dx:3 + dx + map_width]
                for dy in range(-3, 4) for dx in range(-3, 4))
    lone = np.where((grid >= 0) & (crowd <= 9), grid, -1.0)
    grid = np.maximum(grid, window_max(lone, 3))

    top_worst = figures["worst_mv"]
    levels = np.clip(np.round(grid / max(top_worst, 1e-9) * (LEVELS - 1)), 0, LEVELS - 1).astype(np.uint8)
    margin, title_height, bar_width = 12, 64, 110
    canvas = np.full((title_height + map_height + 2 * margin + 18, map_width + bar_width + 2 * margin), WHITE,
                     dtype=np.uint8)
    left, top = margin, title_height
    canvas[top:top + map_height, left:left + map_width] = np.where(grid < 0, EMPTY, levels)

    # Outline of the points' extent from the origin
    canvas[top - 1, left - 1:left + map_width + 1] = FRAME
    canvas[top + map_height, left - 1:left + map_width + 1] = FRAME
    canvas[top - 1:top + map_height + 1, left - 1] = FRAME
    canvas[top - 1:top + map_height + 1, left + map_width] = FRAME

    # Title and extent
    draw_text(canvas, f"{figures['level']} {figures['rail']} drop", margin, 8, 2, BLACK)
    draw_text(canvas, f"worst {top_worst:.2f} mV, {figures['worst_pct']:.2f} % of {figures['supply_mv']:.0f} mV",
              margin, 32, 2, BLACK)
    draw_text(canvas, f"0 to {width_um} um by 0 to {height_um} um, grey: no point in the voltage file", margin,
              top + map_height + 8, 1, BLACK)

    # Colour scale with its end values
    bar_left = left + map_width + 14
    for row in range(map_height):
        canvas[top + row, bar_left:bar_left + 18] = round((1 - row / max(map_height - 1, 1)) * (LEVELS - 1))
    for fraction in (0.0, 0.5, 1.0):
        row = top + round((1 - fraction) * (map_height - 1))
        canvas[row, bar_left + 18:bar_left + 22] = BLACK
        draw_text(canvas, f"{top_worst * fraction:.2f}", bar_left + 25, min(max(row - 7, top), top + map_height - 14),
                  2, BLACK)
    draw_text(canvas, "mV", bar_left + 25, top - 22, 2, BLACK)

    # Mark the worst point and label it with its drop and place
    mark_x = left + min(int(figures["x"] * scale), map_width - 1)
    mark_y = top + min(int((height_um - figures["y"]) * scale), map_height - 1)
    yy, xx = np.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = np.hypot(yy - mark_y, xx - mark_x)
    canvas[(distance >= 7) & (distance <= 10)] = WHITE
    canvas[(distance >= 8) & (distance <= 9.5)] = MARK
    canvas[mark_y, max(mark_x - 4, 0):mark_x + 5] = MARK
    canvas[max(mark_y - 4, 0):mark_y + 5, mark_x] = MARK
    label = f"{top_worst:.2f} mV at ({figures['x']:.2f}, {figures['y']:.2f}) um"
    label_x = mark_x + 14 if mark_x + 14 + text_width(label, 2) < left + map_width else mark_x - 14 - text_width(label, 2)
    label_x = max(label_x, left + 4)
    label_y = mark_y - 24 if mark_y - 24 > top + 4 else mark_y + 14
    draw_text(canvas, label, label_x, label_y, 2, BLACK, background=WHITE)

    write_png(path, canvas, palette())
    return os.path.getsize(path)


def main():
    parser = argparse.ArgumentParser(description="IR drop maps of the sign-off runs")
    parser.add_argument("--out", default="build/ir_maps")
    parser.add_argument("levels", nargs="+", help="sign-off output folder of a level (report.json and ir/)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    results = []
    try:
        for level_dir in arguments.levels:
            level, supply_mv, items = read_report(level_dir)
            for rail in RAILS:
                figures, xs, ys, drops = rail_drop(level_dir, level, rail, supply_mv, items)
                image = os.path.join(arguments.out, f"{level}_{rail}.png")
                figures["image"] = image
                figures["bytes"] = draw_map(image, figures, xs, ys, drops)
                print(f"ir_map: wrote {image} ({figures['bytes']} bytes)")
                results.append(figures)
    except MapError as error:
        print(f"ir_map: FAIL {error}")
        sys.exit(1)

    # Worst points of every rail
    table = os.path.join(arguments.out, "worst_points.txt")
    with open(table, "w") as file:
        file.write("Worst IR drop of each rail, from the sign-off runs' voltage files\n\n")
        file.write(f"{'level':10} {'rail':5} {'points':>7} {'mean mV':>8} {'worst mV':>9} {'worst %':>8} "
                   f"{'x um':>9} {'y um':>9}  instance\n")
        for figures in results:
            file.write(f"{figures['level']:10} {figures['rail']:5} {figures['points']:7d} {figures['mean_mv']:8.3f} "
                       f"{figures['worst_mv']:9.3f} {figures['worst_pct']:8.3f} {figures['x']:9.3f} "
                       f"{figures['y']:9.3f}  {figures['instance']}\n")
        file.write(f"\nThe {WORST_LISTED} worst instances of each rail\n")
        for figures in results:
            file.write(f"\n{figures['level']} {figures['rail']} ({figures['path']})\n")
            for drop, x, y, name in figures["listed"]:
                file.write(f"  {drop:8.3f} mV  ({x:9.3f}, {y:9.3f}) um  {name}\n")
    print(f"ir_map: wrote {table}")
    print("ir_map: PASS")


if __name__ == "__main__":
    main()
