#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this script again under its
    # own Python.
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])
    except OSError as error:
        sys.exit(f"congestion_map: cannot start openroad: {error}")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GLOBAL_ROUTE = os.path.join(ROOT, "flow", "scripts", "global_route.tcl")

# Blue at no demand, red at full capacity
COLORS = [(0.0, (40, 60, 200)), (0.25, (40, 170, 230)), (0.5, (60, 190, 80)),
          (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
OVERFLOW = (120, 0, 120)
BLOCKED = (200, 200, 200)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MARGIN = 10
GAP = 12
HISTOGRAM = [0.1 * step for step in range(1, 11)]

# 5 x 7 glyphs, one hex byte a row, bit 4 on the left
FONT = {
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c", ">": "08 04 02 01 02 04 08", "-": "00 00 00 1f 00 00 00",
    "%": "18 19 02 04 08 13 03", " ": "00 00 00 00 00 00 00", "B": "1e 11 11 1e 11 11 1e",
    "C": "0e 11 10 10 10 11 0e", "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f",
    "F": "1f 10 10 1e 10 10 10", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "O": "0e 11 11 11 11 11 0e", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "W": "11 11 11 15 15 15 0a",
}


# FLOW SETTINGS
def flow_settings(path):
    try:
        with open(path) as script:
            text = script.read()
    except OSError as error:
        sys.exit(f"congestion_map: {error}; give --layers and --adjustment")
    layers = re.search(r"^\s*set_routing_layers\b.*-signal\s+(\w+)-(\w+)", text, re.MULTILINE)
    adjustment = re.search(r"^\s*set_global_routing_layer_adjustment\s+(\w+)(?:-(\w+))?\s+([0-9.]+)\s*$", text, re.MULTILINE)
    return (layers.groups() if layers else None,
            (adjustment.group(1), adjustment.group(2) or adjustment.group(1), float(adjustment.group(3))) if adjustment else None)


def routing_layers(tech, first, last):
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    for name in (first, last):
        if name not in levels:
            sys.exit(f"congestion_map: {name} is not a routing layer of the technology")
    low, high = levels[first], levels[last]
    return [tech.findLayer(name) for name, level in sorted(levels.items(), key=lambda item: item[1]) if low <= level <= high]


# GRID
class Grid:
    def __init__(self, block):
        gcells = block.getGCellGrid()
        if gcells is None or not gcells.getGridX() or not gcells.getGridY():
            sys.exit("congestion_map: the database has no GCell grid, so it is not globally routed")
        die = block.getDieArea()
        self.x = np.array(sorted(set(gcells.getGridX())) + [die.xMax()], dtype=np.int64)
        self.y = np.array(sorted(set(gcells.getGridY())) + [die.yMax()], dtype=np.int64)
        if self.x[-2] >= die.xMax() or self.y[-2] >= die.yMax():
            sys.exit("congestion_map: the GCell grid reaches past the die")
        self.columns, self.rows = len(self.x) - 1, len(self.y) - 1

    def edges(self, horizontal):
        return (self.x, self.y) if horizontal else (self.y, self.x)


def gcell_index(edges, value):
    return int(np.searchsorted(edges, value, side="right")) - 1


# OBSTRUCTIONS
# Macro obstructions and pins, supply wires and via pads, and routing
# blockages, as rectangles in dbu by layer name.
def obstructions(block, names):
    shapes = {name: [] for name in names}

    def add(layer, box):
        if layer is not None and layer.getName() in shapes:
            shapes[layer.getName()].append(box)

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            add(box.getTechLayer(), (xs[0], ys[0], xs[1], ys[1]))

    via_boxes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    add(sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via.getName() not in via_boxes:
                    via_boxes[via.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                                for box in via.getBoxes()]
                x, y = sbox.getViaXY()
                for layer, x0, y0, x1, y1 in via_boxes[via.getName()]:
                    add(layer, (x + x0, y + y0, x + x1, y + y1))

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# CAPACITY
# A track belongs to the GCell that holds its centre line. Obstructions,
# widened by half the wire width and the minimum spacing, take from it the
# part of the GCell's length that they cover, so a GCell half under a
# macro keeps half its tracks for the wires that reach the macro's pins.
# The longest cover of a track in a GCell stands for the union of its
# shapes, which holds where they nest (pins inside a macro obstruction).
# The router's own count, kept for the totals compared with its log,
# blocks a track between two GCells when the shapes touch both.
def capacity(block, layer, grid, shapes, adjustment):
    horizontal = layer.getDirection() == "HORIZONTAL"
    along_edges, across_edges = grid.edges(horizontal)
    track_grid = block.findTrackGrid(layer)
    if track_grid is None:
        sys.exit(f"congestion_map: {layer.getName()} has no track grid")
    tracks = np.array(sorted(set(track_grid.getGridY() if horizontal else track_grid.getGridX())), dtype=np.int64)
    tracks = tracks[(tracks >= across_edges[0]) & (tracks < across_edges[-1])]
    lengths = np.diff(along_edges)
    covered = np.zeros((len(tracks), len(lengths)), dtype=np.int64)
    reach = layer.getWidth() // 2 + layer.getSpacing()

    for x0, y0, x1, y1 in shapes:
        (low, high, start, end) = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = int(np.searchsorted(tracks, low - reach, side="right"))
        last = int(np.searchsorted(tracks, high + reach, side="left"))
        column_first = max(gcell_index(along_edges, start), 0)
        column_last = min(gcell_index(along_edges, end - 1), len(lengths) - 1)
        if first >= last or column_first > column_last:
            continue
        overlap = (np.minimum(along_edges[column_first + 1:column_last + 2], end)
                   - np.maximum(along_edges[column_first:column_last + 1], start))
        window = covered[first:last, column_first:column_last + 1]
        np.maximum(window, overlap[np.newaxis, :], out=window)

    owner = np.searchsorted(across_edges, tracks, side="right") - 1
    rows = len(across_edges) - 1
    free = np.zeros((rows, len(lengths)))
    np.add.at(free, owner, 1.0 - np.minimum(covered, lengths) / lengths)
    touched = covered > 0
    edge_free = np.zeros((rows, len(lengths) - 1), dtype=np.int64)
    np.add.at(edge_free, owner, (~(touched[:, :-1] & touched[:, 1:])).astype(np.int64))

    derated = np.floor(free * (1.0 - adjustment) + 1e-9).astype(np.int64)
    edge_derated = np.floor(edge_free * (1.0 - adjustment) + 1e-9).astype(np.int64)
    totals = {"edge_original": int(edge_free.sum()), "edge_derated": int(edge_derated.sum())}
    if not horizontal:
        derated = derated.T
    return derated, totals


# DEMAND
# A guide box that spans k GCells along the layer's direction stands for
# a wire from the centre of its first GCell to the centre of its last. Its
# net counts 1 in each GCell that the wire crosses and 1/2 in the two end
# GCells, which it covers for half their length, once however many of its
# guides overlap there. A GCell's demand is then the mean of the wires
# across its two boundaries, and the sum over GCells equals the router's
# count of wires across boundaries. A guide one GCell long is a via or pin
# access and adds no demand, as in the router's count.
def demand(block, grid, layers):
    names = {layer.getName(): layer for layer in layers}
    spans = {name: [] for name in names}
    via_only = {name: 0 for name in names}
    guides = 0
    for net in block.getNets():
        pieces = {}
        for guide in net.getGuides():
            guides += 1
            layer = guide.getLayer()
            name = layer.getName()
            if name not in names:
                continue
            box = guide.getBox()
            horizontal = layer.getDirection() == "HORIZONTAL"
            along_edges, across_edges = grid.edges(horizontal)
            start, end, low, high = ((box.xMin(), box.xMax(), box.yMin(), box.yMax()) if horizontal
                                     else (box.yMin(), box.yMax(), box.xMin(), box.xMax()))
            first, last = gcell_index(along_edges, start), gcell_index(along_edges, end - 1)
            if first == last:
                via_only[name] += 1
                continue
            for row in range(gcell_index(across_edges, low), gcell_index(across_edges, high - 1) + 1):
                pieces.setdefault((name, row), []).append((first, last))

        for (name, row), intervals in pieces.items():
            intervals.sort()
            first, last = intervals[0]
            for start, end in intervals[1:]:
                if start <= last:
                    last = max(last, end)
                else:
                    spans[name].append((row, first, last))
                    first, last = start, end
            spans[name].append((row, first, last))

    if guides == 0:
        sys.exit("congestion_map: the database holds no route guides, so it is not globally routed")

    demands = {}
    for name, layer in names.items():
        horizontal = layer.getDirection() == "HORIZONTAL"
        along_edges, across_edges = grid.edges(horizontal)
        rows, columns = len(across_edges) - 1, len(along_edges) - 1
        counts = np.zeros((rows, columns + 1))
        if spans[name]:
            table = np.array(spans[name], dtype=np.int64)
            np.add.at(counts, (table[:, 0], table[:, 1]), 0.5)
            np.add.at(counts, (table[:, 0], table[:, 1] + 1), 0.5)
            np.add.at(counts, (table[:, 0], table[:, 2]), -0.5)
            np.add.at(counts, (table[:, 0], table[:, 2] + 1), -0.5)
        counts = np.cumsum(counts, axis=1)[:, :columns]
        demands[name] = counts if horizontal else counts.T
    return demands, via_only, guides


# PICTURE
def color_map(ratio):
    image = np.empty(ratio.shape + (3,), dtype=np.uint8)
    stops = [stop for stop, _ in COLORS]
    clipped = np.round(np.clip(np.nan_to_num(ratio, nan=0.0, posinf=1.0), 0.0, 1.0) * 100) / 100
    for channel in range(3):
        image[..., channel] = np.round(np.interp(clipped, stops, [rgb[channel] for _, rgb in COLORS]))
    image[ratio > 1.0] = OVERFLOW
    image[np.isnan(ratio)] = BLOCKED
    return image


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(canvas, x, y, text, scale=2, color=BLACK):
    for character in text:
        for row, bits in enumerate(FONT[character].split()):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    canvas[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = color
        x += 6 * scale


def draw_map(canvas, left, top, ratio, zoom, grid, macros):
    # North at the top
    tile = np.repeat(np.repeat(color_map(ratio[::-1]), zoom, axis=0), zoom, axis=1)
    height, width = tile.shape[:2]
    canvas[top:top + height, left:left + width] = tile
    for x0, y0, x1, y1 in macros:
        column0 = left + int(np.interp(x0, grid.x, np.arange(len(grid.x))) * zoom)
        column1 = left + min(int(np.interp(x1, grid.x, np.arange(len(grid.x))) * zoom), width - 1)
        row0 = top + height - 1 - min(int(np.interp(y1, grid.y, np.arange(len(grid.y))) * zoom), height - 1)
        row1 = top + height - 1 - int(np.interp(y0, grid.y, np.arange(len(grid.y))) * zoom)
        canvas[row0, column0:column1 + 1] = BLACK
        canvas[row1, column0:column1 + 1] = BLACK
        canvas[row0:row1 + 1, column0] = BLACK
        canvas[row0:row1 + 1, column1] = BLACK
    canvas[top - 1, left - 1:left + width + 1] = BLACK
    canvas[top + height, left - 1:left + width + 1] = BLACK
    canvas[top - 1:top + height + 1, left - 1] = BLACK
    canvas[top - 1:top + height + 1, left + width] = BLACK


def draw_legend(canvas, left, top, width):
    fractions = np.linspace(0.0, 1.0, width)
    canvas[top:top + 14, left:left + width] = color_map(fractions)[np.newaxis, :, :]
    for percent in (0, 25, 50, 75, 100):
        x = left + min(round(percent / 100 * (width - 1)), width - 1)
        canvas[top + 14:top + 18, x] = BLACK
        label = f"{percent}%"
        draw_text(canvas, min(max(x - text_width(label, 2) // 2, left), left + width - text_width(label, 2)), top + 20, label)
    x = left + width + 30
    for color, label in ((OVERFLOW, ">100%"), (BLOCKED, "BLOCKED")):
        canvas[top:top + 14, x:x + 24] = color
        draw_text(canvas, x + 30, top, label)
        x += 30 + text_width(label, 2) + 30


# The map holds about a hundred colours, so it is written with a palette,
# which keeps the file near a third of its RGB size.
def write_png(path, canvas, notes):
    height, width = canvas.shape[:2]
    packed = (canvas[..., 0].astype(np.uint32) << 16) | (canvas[..., 1].astype(np.uint32) << 8) | canvas[..., 2]
    colors, indices = np.unique(packed, return_inverse=True)
    if len(colors) > 256:
        raise ValueError(f"{len(colors)} colours do not fit a palette")
    indices = indices.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))
    palette = b"".join(struct.pack(">I", int(color))[1:] for color in colors)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        for keyword, text in notes.items():
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, grid, ratios, worst, names, macros, zoom, description):
    panel_zoom = max(1, zoom // 3)
    panel_width, panel_height = grid.columns * panel_zoom, grid.rows * panel_zoom
    per_line = 3
    panel_lines = (len(names) + per_line - 1) // per_line
    map_width, map_height = grid.columns * zoom, grid.rows * zoom
    width = 2 * MARGIN + max(map_width, per_line * panel_width + (per_line - 1) * GAP)
    height = (MARGIN + 14 + 6 + map_height + GAP + 34 + GAP
              + panel_lines * (14 + 6 + panel_height + GAP) + MARGIN)
    canvas = np.full((height, width, 3), WHITE, dtype=np.uint8)

    top = MARGIN
    draw_text(canvas, MARGIN, top, f"WORST OF {names[0]}-{names[-1]}")
    top += 20
    draw_map(canvas, MARGIN, top, worst, zoom, grid, macros)
    top += map_height + GAP
    draw_legend(canvas, MARGIN, top, min(map_width // 2, 600))
    top += 34 + GAP

    for number, name in enumerate(names):
        left = MARGIN + (number % per_line) * (panel_width + GAP)
        line_top = top + (number // per_line) * (14 + 6 + panel_height + GAP)
        draw_text(canvas, left, line_top, name)
        draw_map(canvas, left, line_top + 20, ratios[name], panel_zoom, grid, macros)

    write_png(path, canvas, {"Software": "scripts/congestion_map.py", "Description": description})
    return width, height


# REPORT
def usage(demands, capacities):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = demands / capacities
    ratio[(capacities == 0) & (demands > 0)] = np.inf
    ratio[(capacities == 0) & (demands == 0)] = np.nan
    return ratio


def histogram(ratio):
    known = ratio[~np.isnan(ratio)]
    counts = [int((known == 0).sum())]
    low = 0.0
    for high in HISTOGRAM:
        counts.append(int(((known > low + 1e-12) & (known <= high + 1e-12)).sum()))
        low = high
    counts.append(int((known > 1.0 + 1e-12).sum()))
    counts.append(int(np.isnan(ratio).sum()))
    return counts


def gcell_line(grid, row, column, name, demands, capacities, ratios):
    ratio = ratios[name][row, column]
    shown = "inf" if np.isinf(ratio) else f"{100 * ratio:.1f}%"
    return (f"x {grid.x[column] / 1000:7.2f}-{grid.x[column + 1] / 1000:7.2f}  "
            f"y {grid.y[row] / 1000:7.2f}-{grid.y[row + 1] / 1000:7.2f}  {name:>6}"
            f"{demands[name][row, column]:>8g}{capacities[name][row, column]:>10}{shown:>9}")


def report(arguments, grid, names, directions, demands, capacities, ratios, worst, totals, via_only, guides):
    lines = [f"database    {arguments.database}",
             f"grid        {grid.columns} x {grid.rows} GCells of {(grid.x[1] - grid.x[0]) / 1000:.2f} um",
             f"layers      {names[0]} to {names[-1]}, capacity derated by {arguments.adjustment:g}",
             f"guides      {guides}, of which one GCell long (no demand): "
             + ", ".join(f"{name} {via_only[name]}" for name in names),
             ""]

    lines.append("USAGE BY LAYER")
    lines.append("Demand and capacity are summed over GCells, and the demand equals the wires across GCell")
    lines.append("boundaries. GCells with demand but no capacity are counted apart (no room) and left out of")
    lines.append("the maximum. The edge capacities count tracks across GCell boundaries as the router does,")
    lines.append("before (original) and after the adjustment.")
    lines.append(f"{'layer':6}{'dir':4}{'demand':>9}{'capacity':>10}{'average':>9}{'maximum':>9}{'over':>6}{'no room':>9}"
                 f"{'edge original':>15}{'edge derated':>14}{'edge usage':>12}")
    for name in names:
        ratio = ratios[name]
        known = ratio[np.isfinite(ratio)]
        maximum = f"{100 * known.max():.1f}%" if known.size else "-"
        total_capacity = int(capacities[name].sum())
        total_demand = float(demands[name].sum())
        average = f"{100 * total_demand / total_capacity:.2f}%" if total_capacity else "-"
        edge_usage = f"{100 * total_demand / totals[name]['edge_derated']:.2f}%" if totals[name]["edge_derated"] else "-"
        lines.append(f"{name:6}{directions[name]:4}{total_demand:>9g}{total_capacity:>10}{average:>9}{maximum:>9}"
                     f"{int((known > 1.0).sum()):>6}{int(np.isinf(ratio).sum()):>9}"
                     f"{totals[name]['edge_original']:>15}{totals[name]['edge_derated']:>14}{edge_usage:>12}")
    lines.append("")

    lines.append("HISTOGRAM OF GCELLS BY USAGE")
    columns = ["worst"] + names
    counts = {"worst": histogram(worst), **{name: histogram(ratios[name]) for name in names}}
    labels = ["0%"] + [f"{round(100 * (high - 0.1))}-{round(100 * high)}%" for high in HISTOGRAM] + [">100%", "blocked"]
    lines.append(f"{'usage':10}" + "".join(f"{column:>9}" for column in columns))
    for number, label in enumerate(labels):
        lines.append(f"{label:10}" + "".join(f"{counts[column][number]:>9}" for column in columns))
    lines.append("")

    # A GCell with demand and no capacity ranks above every finite usage.
    lines.append(f"WORST {arguments.worst} GCELLS")
    scores = np.stack([np.nan_to_num(ratios[name], nan=-1.0, posinf=1e9) for name in names])
    layer_of = np.argmax(scores, axis=0)
    demand_of = np.take_along_axis(np.stack([demands[name] for name in names]), layer_of[np.newaxis], axis=0)[0]
    order = np.lexsort((-demand_of.ravel(), -np.max(scores, axis=0).ravel()))
    lines.append(f"{'rank':>4}  {'place (um)':38}{'layer':>6}{'demand':>8}{'capacity':>10}{'usage':>9}")
    for rank, flat in enumerate(order[:arguments.worst], 1):
        row, column = divmod(int(flat), grid.columns)
        lines.append(f"{rank:>4}  {gcell_line(grid, row, column, names[layer_of[row, column]], demands, capacities, ratios)}")
    lines.append("")

    lines.append("WORST GCELL OF EACH LAYER")
    for number, name in enumerate(names):
        flat = np.lexsort((-demands[name].ravel(), -scores[number].ravel()))[0]
        row, column = divmod(int(flat), grid.columns)
        lines.append(f"      {gcell_line(grid, row, column, name, demands, capacities, ratios)}")
    return "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Draws the global routing congestion of a routed database into a PNG.")
    parser.add_argument("database", help="global-routed database (5_1_global_route.odb)")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--report", help="text report to write, else printed")
    parser.add_argument("--layers", help="first and last routing layer (M2-M7), else from global_route.tcl")
    parser.add_argument("--adjustment", type=float, help="capacity reduction of every layer (0.25), else from global_route.tcl")
    parser.add_argument("--flow-script", default=GLOBAL_ROUTE, help="global routing script to read the settings from")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per GCell side in the main map")
    parser.add_argument("--worst", type=int, default=20, help="number of worst GCells listed")
    arguments = parser.parse_args(sys.argv[1:])

    if arguments.layers is None or arguments.adjustment is None:
        layer_range, adjustment = flow_settings(arguments.flow_script)
        if arguments.layers is None:
            if layer_range is None:
                sys.exit(f"congestion_map: no set_routing_layers -signal in {arguments.flow_script}; give --layers")
            arguments.layers = "-".join(layer_range)
        if arguments.adjustment is None:
            if adjustment is None:
                sys.exit(f"congestion_map: no set_global_routing_layer_adjustment in {arguments.flow_script}; give --adjustment")
            if (adjustment[0], adjustment[1]) != tuple(arguments.layers.split("-")):
                sys.exit(f"congestion_map: the adjustment in {arguments.flow_script} covers {adjustment[0]}-{adjustment[1]}, "
                         f"not {arguments.layers}; give --adjustment")
            arguments.adjustment = adjustment[2]
    if not 0.0 <= arguments.adjustment < 1.0:
        sys.exit(f"congestion_map: adjustment {arguments.adjustment} is not in [0, 1)")
    if not os.path.isfile(arguments.database):
        sys.exit(f"congestion_map: {arguments.database} is missing")

    # LOAD
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"congestion_map: {arguments.database} holds no block")
    tech = database.getTech()
    first, _, last = arguments.layers.partition("-")
    layers = routing_layers(tech, first, last or first)
    names = [layer.getName() for layer in layers]
    directions = {layer.getName(): "H" if layer.getDirection() == "HORIZONTAL" else "V" for layer in layers}
    grid = Grid(block)

    # DEMAND AND CAPACITY
    demands, via_only, guides = demand(block, grid, layers)
    if not any(demands[name].any() for name in names):
        sys.exit(f"congestion_map: no route guide spans two GCells on {names[0]} to {names[-1]}")
    shapes = obstructions(block, names)
    capacities, ratios, totals = {}, {}, {}
    for layer in layers:
        name = layer.getName()
        capacities[name], totals[name] = capacity(block, layer, grid, shapes[name], arguments.adjustment)
        ratios[name] = usage(demands[name], capacities[name])
    with np.errstate(invalid="ignore"):
        worst = np.stack([ratios[name] for name in names])
        blocked = np.isnan(worst).all(axis=0)
        worst = np.nanmax(np.where(blocked[np.newaxis], 0.0, worst), axis=0)
        worst[blocked] = np.nan

    # OUTPUT
    macros = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    description = (f"global routing usage of {os.path.basename(arguments.database)}, worst of {names[0]} to {names[-1]} "
                   f"above and each layer below, blue at 0 and red at the capacity after the {arguments.adjustment:g} adjustment")
    width, height = picture(arguments.image, grid, ratios, worst, names, macros, arguments.zoom, description)
    text = report(arguments, grid, names, directions, demands, capacities, ratios, worst, totals, via_only, guides)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    else:
        print(text, end="")
    print(f"{arguments.image}: {width} x {height} pixels, {os.path.getsize(arguments.image)} bytes")


main()
