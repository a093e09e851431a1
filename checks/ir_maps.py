#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import struct
import sys
import zlib

import numpy

BIN_UM = 50.0
PIXEL_UM = 2.5
DROP_RATIO = 1.5  # bin's worst drop over the rail's median bin
LOCAL_RATIO = 5.0  # bin's local drop over the rail's median local drop
POWER_RATIO = 4.0  # bin's cell power over the mean of bins with cells
CLOCK_RATIO = 3.0  # bin's clock cells over the mean of bins with clock cells
RAILS = ("VDD", "VSS")

# FONT
# Glyphs of 3 x 5 dots, drawn at a scale, for titles and scales.
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "011100100100011", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111", "J": "001001001101010",
    "K": "101101110101101", "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "010101101101010", "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "W": "101101111111101", "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
    ".": "000000000000010", ",": "000000000010100", "-": "000000111000000", ":": "000010000010000",
    "%": "101001010100101", "/": "001001010100100", "(": "010100100100010", ")": "010001001001010",
    " ": "000000000000000", "_": "000000000000111", "=": "000111000111000", "+": "000010111010000",
    "a": "000011101101011", "b": "100110101101110", "c": "000011100100011", "d": "001011101101011", "e": "000010111100011",
    "f": "001010111010010", "g": "000011101011110", "h": "100110101101101", "i": "010000010010010", "j": "001000001101010",
    "k": "100101110101101", "l": "110010010010111", "m": "000110111101101", "n": "000110101101101", "o": "000010101101010",
    "p": "000110101110100", "q": "000011101011001", "r": "000011100100100", "s": "000011110011110", "t": "010111010010001",
    "u": "000101101101011", "v": "000101101101010", "w": "000101101111111", "x": "000101010010101", "y": "000101101011110",
    "z": "000111001010111",
}


def draw_text(image, text, x, y, scale=2, color=(0, 0, 0)):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        for index, dot in enumerate(glyph):
            if dot == "1":
                row, column = divmod(index, 3)
                top, left = y + row * scale, x + column * scale
                image[top:top + scale, left:left + scale] = color
        x += 4 * scale
    return x


# PNG
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# COLOURS
STOPS = numpy.array([[48, 18, 59], [40, 120, 230], [30, 200, 170], [160, 230, 60], [250, 185, 40], [200, 30, 10]],
                    dtype=float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.minimum(numpy.floor(position).astype(int), len(STOPS) - 2)
    share = (position - low)[..., None]
    return (STOPS[low] * (1 - share) + STOPS[low + 1] * share).astype(numpy.uint8)


# INPUTS
def read_instances(path):
    with open(path) as stream:
        header = stream.readline().split("\t")
        die = tuple(float(value) for value in header[1:5])
        core = tuple(float(value) for value in header[6:10])
        rows = list(csv.DictReader(stream, delimiter="\t"))
    return die, core, rows


def read_drops(path, rail):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = 1.2 - volts if rail == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 1e3 * drop, row["Instance"]))
    if not points:
        raise SystemExit(f"no voltage in {path}")
    return points


# PICTURE
def to_pixel(x, y, die, height):
    column = ((numpy.asarray(x) - die[0]) / PIXEL_UM).astype(int)
    row = height - 1 - ((numpy.asarray(y) - die[1]) / PIXEL_UM).astype(int)
    return row, column


def render(path, die, macros, title, values_um, top_value, unit, fill_empty=True):
    width = int(numpy.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(numpy.ceil((die[3] - die[1]) / PIXEL_UM))
    grid = numpy.full((height, width), numpy.nan)
    xs = numpy.array([value[0] for value in values_um])
    ys = numpy.array([value[1] for value in values_um])
    vs = numpy.array([value[2] for value in values_um])
    rows, columns = to_pixel(xs, ys, die, height)
    keep = (rows >= 0) & (rows < height) & (columns >= 0) & (columns < width)
    order = numpy.argsort(vs[keep])
    grid[rows[keep][order], columns[keep][order]] = vs[keep][order]
    macro_mask = numpy.zeros((height, width), dtype=bool)
    for box in macros:
        top, left = to_pixel(box[0], box[3], die, height)
        bottom, right = to_pixel(box[2], box[1], die, height)
        macro_mask[max(top, 0):bottom + 1, max(left, 0):right + 1] = True
    if fill_empty:
        # Gaps between pins take the largest neighbour, twice, outside the macros.
        for _ in range(2):
            padded = numpy.pad(grid, 1, constant_values=numpy.nan)
            stack = numpy.stack([padded[1 + dr:1 + dr + height, 1 + dc:1 + dc + width]
                                 for dr in (-1, 0, 1) for dc in (-1, 0, 1)])
            with numpy.errstate(all="ignore"):
                neighbour = numpy.nanmax(numpy.where(numpy.isnan(stack), -numpy.inf, stack), axis=0)
            neighbour[numpy.isinf(neighbour)] = numpy.nan
            empty = numpy.isnan(grid) & ~macro_mask
            grid[empty] = neighbour[empty]
    margin_top, margin_right, margin_bottom = 30, 130, 10
    image = numpy.full((height + margin_top + margin_bottom, width + margin_right, 3), 255, dtype=numpy.uint8)
    body = image[margin_top:margin_top + height, 0:width]
    body[:] = (235, 235, 235)
    body[macro_mask] = (200, 200, 200)
    known = ~numpy.isnan(grid)
    body[known] = colour(grid[known] / top_value if top_value > 0 else grid[known] * 0)
    for box in macros:
        top, left = to_pixel(box[0], box[3], die, height)
        bottom, right = to_pixel(box[2], box[1], die, height)
        top, left = max(top, 0), max(left, 0)
        body[top:bottom + 1, [left, min(right, width - 1)]] = (90, 90, 90)
        body[[top, min(bottom, height - 1)], left:right + 1] = (90, 90, 90)
    draw_text(image, title, 8, 8)
    # Scale bar
    bar_left, bar_top, bar_height = width + 20, margin_top + 10, height - 30
    steps = numpy.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 20] = colour(steps)[:, None, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        row = bar_top + int((1.0 - fraction) * (bar_height - 1))
        draw_text(image, f"{fraction * top_value:.{2 if top_value < 10 else 0}f}", bar_left + 26, row - 4)
    draw_text(image, unit, bar_left, bar_top + bar_height + 4)
    write_png(path, image)


# BINS
def bin_index(x, y, core, columns, rows):
    column = numpy.clip(((numpy.asarray(x) - core[0]) // BIN_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((numpy.asarray(y) - core[1]) // BIN_UM).astype(int), 0, rows - 1)
    return row, column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--views")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()
    folder = arguments.folder

    die, core, instances = read_instances(os.path.join(folder, "instances.tsv"))
    macros = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in instances if row["kind"] == "macro"]
    cells = [row for row in instances if row["kind"] != "macro"]
    columns = int(numpy.ceil((core[2] - core[0]) / BIN_UM))
    rows = int(numpy.ceil((core[3] - core[1]) / BIN_UM))
    label = f", {arguments.run}" if arguments.run else ""

    # CELL BINS
    centre_x = numpy.array([(float(row["x0"]) + float(row["x1"])) / 2 for row in cells])
    centre_y = numpy.array([(float(row["y0"]) + float(row["y1"])) / 2 for row in cells])
    power = numpy.array([float(row["power_w"]) for row in cells])
    clock = numpy.array([row["kind"] == "clock" for row in cells])
    bin_row, bin_column = bin_index(centre_x, centre_y, core, columns, rows)
    cell_count = numpy.zeros((rows, columns), dtype=int)
    cell_power = numpy.zeros((rows, columns))
    clock_count = numpy.zeros((rows, columns), dtype=int)
    clock_power = numpy.zeros((rows, columns))
    numpy.add.at(cell_count, (bin_row, bin_column), 1)
    numpy.add.at(cell_power, (bin_row, bin_column), power)
    numpy.add.at(clock_count, (bin_row[clock], bin_column[clock]), 1)
    numpy.add.at(clock_power, (bin_row[clock], bin_column[clock]), power[clock])
    strongest = {}
    for index in numpy.argsort(power):
        strongest[bin_row[index], bin_column[index]] = cells[index]
    occupied = cell_count > 0

    print(f"Bins of {BIN_UM:g} um from the core origin: {columns} x {rows}, {occupied.sum()} hold standard cells")
    print(f"Standard cells {len(cells)}, {1e3 * power.sum():.3f} mW, clock cells {clock.sum()} "
          f"({1e3 * power[clock].sum():.3f} mW), macros {len(macros)}")

    # RAIL MAPS
    # The worst pin of a bin gives its drop. The least pin sits next to a via stack, so
    # the difference is the local drop that the bin's rails and stacks add to the grid.
    drop_bins = {}
    local_bins = {}
    for rail in RAILS:
        points = read_drops(os.path.join(folder, f"{rail}.csv"), rail)
        worst = max(points, key=lambda point: point[2])
        pin_row, pin_column = bin_index([p[0] for p in points], [p[1] for p in points], core, columns, rows)
        drops = numpy.array([p[2] for p in points])
        highest = numpy.full(rows * columns, -numpy.inf)
        lowest = numpy.full(rows * columns, numpy.inf)
        numpy.maximum.at(highest, pin_row * columns + pin_column, drops)
        numpy.minimum.at(lowest, pin_row * columns + pin_column, drops)
        grid = highest.reshape(rows, columns)
        grid[numpy.isinf(grid)] = numpy.nan
        drop_bins[rail] = grid
        local_bins[rail] = grid - lowest.reshape(rows, columns)
        median = numpy.nanmedian(grid[occupied])
        print(f"{rail}: worst {worst[2]:.3f} mV at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}), "
              f"median bin {median:.3f} mV, median local drop {numpy.nanmedian(local_bins[rail][occupied]):.3f} mV")
        render(os.path.join(folder, f"ir_{rail}.png"), die, macros,
               f"{rail} static drop at power-virus power{label}, worst {worst[2]:.2f} mV", [(p[0], p[1], p[2]) for p in points],
               worst[2], "mV")

    # POWER AND CLOCK MAPS
    def bin_values(grid):
        values = []
        for row in range(rows):
            for column in range(columns):
                if grid[row, column] > 0:
                    # A bin is drawn as a block of pixels at its own value.
                    x0 = core[0] + column * BIN_UM
                    y0 = core[1] + row * BIN_UM
                    for dx in numpy.arange(PIXEL_UM / 2, BIN_UM, PIXEL_UM):
                        for dy in numpy.arange(PIXEL_UM / 2, BIN_UM, PIXEL_UM):
                            values.append((x0 + dx, y0 + dy, grid[row, column]))
        return values

    density = cell_power / (BIN_UM * BIN_UM) * 1e6 * 1e3  # mW per mm2
    render(os.path.join(folder, "power_density.png"), die, macros,
           f"Cell power density at power-virus power{label}, {BIN_UM:g} um bins", bin_values(density),
           float(density.max()), "mW/mm2", fill_empty=False)
    render(os.path.join(folder, "clock_cells.png"), die, macros,
           f"Clock cells per {BIN_UM:g} um bin{label}", bin_values(clock_count.astype(float)),
           float(clock_count.max()), "cells", fill_empty=False)

    # HOT SPOTS
    # A drop hot spot stands above what the edge-fed straps give (a bowl whose worst bin
    # is at most 4/3 of its median), or adds a local drop far above the mean bin's.
    # Power density and clock crowding are listed beside them as causes.
    mean_power = cell_power[occupied].mean()
    mean_clock = clock_count[clock_count > 0].mean()
    medians = {rail: numpy.nanmedian(drop_bins[rail][occupied]) for rail in RAILS}
    local_medians = {rail: numpy.nanmedian(local_bins[rail][occupied]) for rail in RAILS}
    print(f"Drop hot spot: worst drop above {DROP_RATIO} times the median bin "
          + ", ".join(f"({rail} {DROP_RATIO * medians[rail]:.2f} mV)" for rail in RAILS)
          + f", or local drop above {LOCAL_RATIO} times the median local drop "
          + ", ".join(f"({rail} {LOCAL_RATIO * local_medians[rail]:.2f} mV)" for rail in RAILS))
    print(f"Mean cell power of a bin {1e6 * mean_power:.1f} uW ({density[occupied].mean():.1f} mW/mm2), "
          f"power hot spot above {POWER_RATIO * 1e6 * mean_power:.1f} uW; mean clock cells of a bin with any "
          f"{mean_clock:.1f}, crowded above {CLOCK_RATIO * mean_clock:.1f}")

    def describe(row, column, reasons):
        cell = strongest.get((row, column))
        name = f"{cell['instance']} {cell['master']} {1e6 * float(cell['power_w']):.1f} uW" if cell else "-"
        return (f"{core[0] + column * BIN_UM:7.0f} {core[1] + row * BIN_UM:7.0f} "
                f"{drop_bins['VDD'][row, column]:7.2f} {local_bins['VDD'][row, column]:6.2f} "
                f"{drop_bins['VSS'][row, column]:7.2f} {local_bins['VSS'][row, column]:6.2f} "
                f"{cell_count[row, column]:6d} {1e6 * cell_power[row, column]:9.1f} {clock_count[row, column]:6d} "
                f"{1e6 * clock_power[row, column]:9.1f}  {name}; {', '.join(reasons)}")

    heading = (f"{'bin (um)':>19s} {'VDD mV':>7s} {'local':>6s} {'VSS mV':>7s} {'local':>6s} {'cells':>6s} "
               f"{'power uW':>9s} {'clock':>6s} {'clock uW':>9s}  strongest cell; reasons")
    drops, powers, clocks = [], [], []
    for row in range(rows):
        for column in range(columns):
            if not occupied[row, column]:
                continue
            reasons = []
            for rail in RAILS:
                drop = drop_bins[rail][row, column]
                local = local_bins[rail][row, column]
                if drop > DROP_RATIO * medians[rail]:
                    reasons.append(f"{rail} {drop / medians[rail]:.2f}x median")
                if local > LOCAL_RATIO * local_medians[rail]:
                    reasons.append(f"{rail} local {local / local_medians[rail]:.1f}x median")
            if reasons:
                drops.append((row, column, reasons))
            if cell_power[row, column] > POWER_RATIO * mean_power:
                powers.append((row, column, [f"power {cell_power[row, column] / mean_power:.1f}x mean"]))
            if clock_count[row, column] > CLOCK_RATIO * mean_clock:
                clocks.append((row, column, [f"{clock_count[row, column]} clock cells"]))
    for title, spots, order in (
            ("DROP", drops, lambda spot: -max(drop_bins[rail][spot[0], spot[1]] / medians[rail] for rail in RAILS)),
            ("POWER", powers, lambda spot: -cell_power[spot[0], spot[1]]),
            ("CLOCK", clocks, lambda spot: -clock_count[spot[0], spot[1]])):
        print(f"{title} hot spots: {len(spots)} bins of {occupied.sum()}")
        if spots:
            print(" " * 6 + heading)
            for row, column, reasons in sorted(spots, key=order):
                print(f"{title:5s} " + describe(row, column, reasons))

    # BIN TABLE
    with open(os.path.join(folder, "bins.csv"), "w") as stream:
        stream.write("x_um,y_um,cells,cell_power_uw,clock_cells,clock_power_uw,vdd_drop_mv,vdd_local_mv,"
                     "vss_drop_mv,vss_local_mv\n")
        for row in range(rows):
            for column in range(columns):
                stream.write(f"{core[0] + column * BIN_UM:.1f},{core[1] + row * BIN_UM:.1f},{cell_count[row, column]},"
                             f"{1e6 * cell_power[row, column]:.2f},{clock_count[row, column]},"
                             f"{1e6 * clock_power[row, column]:.2f},{drop_bins['VDD'][row, column]:.4f},"
                             f"{local_bins['VDD'][row, column]:.4f},{drop_bins['VSS'][row, column]:.4f},"
                             f"{local_bins['VSS'][row, column]:.4f}\n")

    if arguments.views:
        os.makedirs(arguments.views, exist_ok=True)
        for name in ("ir_VDD.png", "ir_VSS.png", "bins.csv"):
            shutil.copy(os.path.join(folder, name), os.path.join(arguments.views, name if name != "bins.csv" else "ir_bins.csv"))
        print(f"Views: ir_VDD.png, ir_VSS.png, ir_bins.csv in {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
