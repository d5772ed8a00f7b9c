#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import warnings
import zlib
from pathlib import Path

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MAX_BYTES = 200_000
BIN_UM = 1.0
MAP_WIDTH = 1100        # pixels across the die before the scale bar
FILL_PASSES = 4         # empty bins take the worst neighbour this many times over

# Dark blue through red to yellow, for 0 to the worst drop.
COLOURS = np.array([[0, 0, 60], [40, 20, 150], [160, 30, 120], [230, 80, 40], [250, 200, 40], [255, 255, 200]],
                   dtype=float)

# 3 x 5 glyphs, top row first
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "-": "000000111000000",
    "%": "101001010100101", " ": "000000000000000", "_": "000000000000111", "(": "010100100100010",
    ")": "010001001001010", ":": "000010000010000", "/": "001001010100100",
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111",
}


class InputError(Exception):
    pass


# INPUTS
def read_rows(path, header):
    if not path.is_file():
        raise InputError(f"no file {path}")
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first != header:
            raise InputError(f"{path}: header {first}, expected {header}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no data")
    return rows


def numbers(path, rows, columns):
    try:
        return np.array([[float(row[column]) for column in columns] for row in rows])
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None


def read_def(path, macro):
    if not path.is_file():
        raise InputError(f"no file {path}")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    placed = []
    if macro:
        pattern = rf"-\s+(\S+)\s+{re.escape(macro)}\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
        for match in re.finditer(pattern, text):
            placed.append((int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)))
    return outline, placed


def macro_size(path, macro):
    if not path.is_file():
        raise InputError(f"no file {path}")
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), flags=re.S)
    if not match:
        raise InputError(f"{path}: no SIZE of {macro}")
    return float(match.group(1)), float(match.group(2))


# PICTURE
def colour(values):
    # Points without a figure (NaN) take the first colour here; the caller paints them grey.
    position = np.clip(np.nan_to_num(values, nan=0.0), 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction


def text(image, x, y, message, size=2, ink=(255, 255, 255)):
    for character in message.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = ink
        x += 4 * size


def rectangle(image, left, top, right, bottom, ink):
    height, width, _ = image.shape
    left, right = max(0, left), min(width - 1, right)
    top, bottom = max(0, top), min(height - 1, bottom)
    image[top, left:right + 1] = ink
    image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = ink
    image[top:bottom + 1, right] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    path.write_bytes(data)
    return len(data)


def drop_map(points, drops, outline):
    x0, y0, x1, y1 = outline
    columns = max(1, int(np.ceil((x1 - x0) / BIN_UM)))
    rows = max(1, int(np.ceil((y1 - y0) / BIN_UM)))
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - x0) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((y1 - points[:, 1]) / BIN_UM).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    grid = np.where(np.isfinite(flat), flat, np.nan).reshape(rows, columns)
    for _ in range(FILL_PASSES):
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            grid = np.where(np.isnan(grid), np.nanmax(neighbours, axis=0), grid)
    return grid


def picture(name, net, run, grid, worst, supply, outline, tiles, peak_current):
    rows, columns = grid.shape
    scale = max(1, MAP_WIDTH // columns)
    # 64 steps of colour keep the file small
    steps = np.round(grid / worst * 63) / 63 if worst > 0 else np.zeros_like(grid)
    heat = colour(steps)
    heat[np.isnan(grid)] = (60, 60, 60)
    heat = np.kron(heat, np.ones((scale, scale, 1)))
    height, width, _ = heat.shape

    margin, header, bar = 10, 48, 110
    image = np.zeros((height + header + 2 * margin, width + bar + 2 * margin, 3))
    image[margin + header:margin + header + height, margin:margin + width] = heat

    x0, y0, x1, y1 = outline

    def to_pixel(x, y):
        return margin + int((x - x0) / BIN_UM * scale), margin + header + int((y1 - y) / BIN_UM * scale)

    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    rectangle(image, left, top, right - 1, bottom - 1, (255, 255, 255))
    for tile_left, tile_bottom, tile_right, tile_top in tiles:
        a, b = to_pixel(tile_left, tile_top)
        c, d = to_pixel(tile_right, tile_bottom)
        rectangle(image, a, b, c - 1, d - 1, (200, 255, 255))

    # scale bar, worst drop at the top
    bar_left = margin + width + 12
    bar_top = margin + header
    levels = np.linspace(1.0, 0.0, height)[:, None]
    image[bar_top:bar_top + height, bar_left:bar_left + 16] = colour(np.repeat(levels, 16, axis=1))
    text(image, bar_left + 22, bar_top, f"{worst * 1000:.2f}")
    text(image, bar_left + 22, bar_top + height - 10, "0")

    percent = 100 * worst / supply
    text(image, margin, margin, f"{name} {net} static drop  worst {worst * 1000:.2f} mV ({percent:.3f}%)")
    text(image, margin, margin + 14, f"run {run}  supply {supply:.2f} V  scale in mV", size=2)
    text(image, margin, margin + 28, f"peak segment current {peak_current * 1000:.3f} mA", size=2)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one level")
    parser.add_argument("--name", required=True, help="level, as in the picture's file name")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--macro", help="hardened block whose outlines are drawn")
    parser.add_argument("--macro-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        signoff = Path(args.signoff)
        outline, placed = read_def(signoff / "layout" / "final.def", args.macro)
        tiles = []
        if args.macro:
            width, height = macro_size(Path(args.macro_lef), args.macro)
            if not placed:
                raise InputError(f"no placed {args.macro} in {signoff / 'layout' / 'final.def'}")
            for x, y, orientation in placed:
                across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
                tiles.append((x, y, x + across, y + up))

        loaded = {}
        for net in args.nets:
            voltage_path = signoff / "ir" / f"{net}.voltage.csv"
            current_path = signoff / "ir" / f"{net}.current.csv"
            voltage_rows = read_rows(voltage_path, VOLTAGE_HEADER)
            current_rows = read_rows(current_path, CURRENT_HEADER)
            values = numbers(voltage_path, voltage_rows, [3, 4, 5])
            currents = numbers(current_path, current_rows, [6])
            drops = values[:, 2] if net in args.ground else args.volts - values[:, 2]
            if drops.min() < -1e-6 or drops.max() > args.volts:
                raise InputError(f"{voltage_path}: drops from {drops.min():.4f} to {drops.max():.4f} V "
                                 f"do not fit a {args.volts} V supply")
            loaded[net] = (values, drops, currents)

        # Pictures only once every net has been read.
        Path(args.out).mkdir(parents=True, exist_ok=True)
        for net, (values, drops, currents) in loaded.items():
            worst = float(drops.max())
            grid = drop_map(values[:, :2], drops, outline)
            image = picture(args.name, net, signoff.name, grid, worst, args.volts, outline, tiles,
                            float(np.abs(currents).max()))
            target = Path(args.out) / f"ir_{args.name}_{net}.png"
            size = write_png(target, image)
            if size > MAX_BYTES:
                target.unlink()
                raise InputError(f"{target} would be {size} bytes, over {MAX_BYTES}")
            print(f"{target}: {net} worst {worst * 1000:.2f} mV ({100 * worst / args.volts:.3f}%), "
                  f"{len(values)} pins, {len(currents)} segments, {size} bytes")
    except (InputError, OSError) as error:
        print(f"ir maps FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
