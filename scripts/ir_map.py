import argparse
import csv
import os
import struct
import sys
import zlib

# Blue at no drop, red at the limit and beyond
COLORS = [(0.0, (40, 60, 200)), (0.25, (40, 170, 230)), (0.5, (60, 190, 80)),
          (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
EMPTY = (235, 235, 235)
GAP = 12


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(COLORS, COLORS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_color, high_color))
    return COLORS[-1][1]


def read_drops(path, net, volts):
    drops = []
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: not a voltage file (header {header})")
        for row in rows:
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{path}: unreadable line {rows.line_num}: {row}")
            drops.append((x, y, volts - voltage if net == "VDD" else voltage))
    if not drops:
        sys.exit(f"{path}: no points")
    return drops


def bin_drops(drops, columns, rows, size):
    # Each bin holds the worst drop of the pins inside it.
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = min(int(x / size), columns - 1)
        row = rows - 1 - min(int(y / size), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def write_png(path, pixels, notes):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for keyword, text in notes.items():
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of VDD and VSS from sign-off's voltage files into one PNG.")
    parser.add_argument("ir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the analysed corner (V)")
    parser.add_argument("--limit", type=float, default=2.0, help="drop drawn in full red (%% of the supply)")
    parser.add_argument("--bin", type=float, default=1.0, help="side of a square bin (um)")
    parser.add_argument("--zoom", type=int, default=4, help="pixels per bin side")
    arguments = parser.parse_args()

    nets = {}
    for net in ("VDD", "VSS"):
        nets[net] = read_drops(os.path.join(arguments.ir, f"{net}.voltage.csv"), net, arguments.volts)
    columns = int(max(x for drops in nets.values() for x, _, _ in drops) / arguments.bin) + 1
    rows = int(max(y for drops in nets.values() for _, y, _ in drops) / arguments.bin) + 1
    zoom = arguments.zoom
    width, height = columns * zoom, rows * zoom
    full_scale = arguments.volts * arguments.limit / 100

    # PANELS
    # VDD above VSS, a colour bar below, the worst pin of each net boxed in black.
    pixels = []
    for net, drops in nets.items():
        grid = bin_drops(drops, columns, rows, arguments.bin)
        panel = []
        for line in grid:
            pixel_line = [EMPTY if drop is None else color(drop / full_scale) for drop in line for _ in range(zoom)]
            panel += [list(pixel_line) for _ in range(zoom)]
        x, y, worst = max(drops, key=lambda point: point[2])
        column = min(int(x / arguments.bin), columns - 1) * zoom + zoom // 2
        row = (rows - 1 - min(int(y / arguments.bin), rows - 1)) * zoom + zoom // 2
        for offset in range(-6, 7):
            for dx, dy in ((offset, -6), (offset, 6), (-6, offset), (6, offset)):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    panel[row + dy][column + dx] = (0, 0, 0)
        pixels += panel + [[(255, 255, 255)] * width for _ in range(GAP)]
        print(f"{net}: worst {worst * 1000:.2f} mV ({worst / arguments.volts * 100:.2f}%) at ({x:.2f}, {y:.2f}) um")
    bar = [color(column / (width - 1)) for column in range(width)]
    pixels += [bar] * GAP
    notes = {"Software": "scripts/ir_map.py",
             "Description": f"static drop of VDD (top) and VSS (bottom), {arguments.bin:g} um bins, "
                            f"blue at 0 and red at {full_scale * 1000:.1f} mV"}
    write_png(arguments.image, pixels, notes)
    print(f"{arguments.image}: {width} x {len(pixels)} pixels, red at {full_scale * 1000:.1f} mV")


if __name__ == "__main__":
    main()
