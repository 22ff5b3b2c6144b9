#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Places the markers of drt::check_drc against the checker's tiles and box. "
    "A marker within the tolerance of a cut line or of a box edge inside the die is an artefact of the check, "
    "any other marker a fault of the layout.")
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("REPORT", "GRID"),
                    help="checker report and grid file of one run; a second run with the tiles moved shows "
                    "that the artefacts move with them")
parser.add_argument("--known", type=Path, action="append", default=[],
                    help="faults that are accepted, one a line: LAYER X1 Y1 X2 Y2 RULE (um)")
parser.add_argument("--tile-gcells", type=int, default=7, help="tile side in GCells")
parser.add_argument("--reach", type=float, default=2.0, help="distance beyond a tile edge at which wires are cut (um)")
parser.add_argument("--tolerance", type=float, default=0.08,
                    help="largest distance from a cut for an artefact (um); the widest end-of-line or corner rule "
                    "on M1 to M7 reaches 0.075 um")
arguments = parser.parse_args()


def fail(message):
    print(f"MARKERS FAIL: {message}")
    sys.exit(1)


# GRID FILE
# Written by the stage next to its report: die, box and GCell patterns
# (origin, count, step) in database units.
def read_grid(path):
    grid = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("label", "database"):
            grid[words[0]] = words[1]
        elif words[0] == "units" and len(words) == 2:
            grid["units"] = int(words[1])
        elif words[0] in ("die", "box") and len(words) == 5:
            grid[words[0]] = tuple(int(word) for word in words[1:])
        elif words[0] in ("gcells_x", "gcells_y") and len(words) == 4:
            grid[words[0]] = tuple(int(word) for word in words[1:])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    missing = {"label", "units", "die", "box", "gcells_x", "gcells_y"} - grid.keys()
    if missing:
        fail(f"{path}: no {', '.join(sorted(missing))}")
    return grid


# CHECKER REPORT
# Three lines a marker: the rule, the sources and the box with its layer.
BBOX = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_report(path, units):
    lines = Path(path).read_text().splitlines()
    markers = []
    number = 0
    while number < len(lines):
        if not lines[number].strip():
            number += 1
            continue
        rule = re.match(r"violation type: (.+)$", lines[number])
        sources = re.match(r"\s*srcs: ?(.*)$", lines[number + 1]) if number + 1 < len(lines) else None
        box = BBOX.match(lines[number + 2]) if number + 2 < len(lines) else None
        if not (rule and sources and box):
            fail(f"{path}:{number + 1}: unparsed marker: {lines[number]}")
        corners = tuple(round(float(value) * units) for value in box.groups()[:4])
        nets = " ".join(re.sub(r"^net:", "", source).replace("\\", "") for source in sources.group(1).split())
        markers.append({"rule": rule.group(1).strip(), "layer": box.group(5), "box": corners, "nets": nets,
                        "units": units})
        number += 3
    return markers


def key(marker):
    return (marker["layer"], marker["box"], marker["rule"])


# TILES AND CUTS
# Inner tile edges lie every tile-gcells GCells from the grid's first
# line. Box edges that are not die edges count as cuts as well.
def inner_edges(pattern, tile):
    origin, count, step = pattern
    return [origin + index * step for index in range(tile, count, tile)]


def lines_of(grid):
    reach = round(arguments.reach * grid["units"])
    x_edges = inner_edges(grid["gcells_x"], arguments.tile_gcells)
    y_edges = inner_edges(grid["gcells_y"], arguments.tile_gcells)
    die, box = grid["die"], grid["box"]
    x_box = [value for value, edge in zip((box[0], box[2]), (die[0], die[2])) if value != edge]
    y_box = [value for value, edge in zip((box[1], box[3]), (die[1], die[3])) if value != edge]
    return {
        "tile": (x_edges, y_edges),
        "cut": ([edge + sign * reach for edge in x_edges for sign in (-1, 1)] + x_box,
                [edge + sign * reach for edge in y_edges for sign in (-1, 1)] + y_box),
        "box": ((box[0], box[2]), (box[1], box[3])),
    }


def distance(corners, lines):
    x_low, y_low, x_high, y_high = corners
    x_lines, y_lines = lines
    gaps = [max(0, x_low - line, line - x_high) for line in x_lines]
    gaps += [max(0, y_low - line, line - y_high) for line in y_lines]
    return min(gaps) if gaps else None


def inside(corners, box):
    return corners[0] <= box[2] and corners[2] >= box[0] and corners[1] <= box[3] and corners[3] >= box[1]


def near_cut(marker, run):
    gap = distance(marker["box"], run["lines"]["cut"])
    return gap is not None and gap <= round(arguments.tolerance * run["grid"]["units"])


runs = []
for report, grid_path in arguments.run:
    grid = read_grid(grid_path)
    runs.append({"grid": grid, "lines": lines_of(grid), "markers": read_report(report, grid["units"])})
    runs[-1]["present"] = Counter(key(marker) for marker in runs[-1]["markers"])

known = set()
units = runs[0]["grid"]["units"]
for path in arguments.known:
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 6:
            fail(f"{path}:{number}: unparsed line: {line}")
        known.add((words[0], tuple(round(float(word) * units) for word in words[1:5]), " ".join(words[5:])))

# CLASSES
# A marker off the cuts of its own run is a fault. An artefact that
# another run also reports, although it lies off that run's cuts, did not
# move with the tiles and is a fault too. A fault must be found by every
# run whose box holds it.
faults = {}
problems = []
for run in runs:
    for marker in run["markers"]:
        marker["distances"] = {name: distance(marker["box"], lines) for name, lines in run["lines"].items()}
        marker["class"] = "artefact" if near_cut(marker, run) else "fault"
        for other in runs:
            if other is run or not inside(marker["box"], other["grid"]["box"]):
                continue
            found = other["present"][key(marker)] > 0
            if near_cut(marker, run) and not near_cut(marker, other) and found:
                marker["class"] = "fault"
                marker["stays"] = other["grid"]["label"]
            elif not near_cut(marker, run) and not found:
                place = " ".join(f"{value / run['grid']['units']:.4f}" for value in marker["box"])
                problems.append(f"{marker['rule']} on {marker['layer']} at {place} um lies off every cut "
                                f"of run {run['grid']['label']} and is missing from run {other['grid']['label']}")
        if marker["class"] == "fault":
            faults.setdefault(key(marker), marker)

# LISTING
def um(value, units):
    return f"{value / units:.4f}" if value is not None else "-"


for run in runs:
    grid = run["grid"]
    units = grid["units"]
    x_origin, x_count, step = grid["gcells_x"]
    y_origin, y_count, _ = grid["gcells_y"]
    print(f"RUN {grid['label']}: {grid.get('database', '')}, GCells of {step / units:.3f} um from "
          f"({x_origin / units:.3f}, {y_origin / units:.3f}) um, {x_count} x {y_count}")
    print(f"  tiles of {arguments.tile_gcells} GCells, wires cut {arguments.reach:.3f} um beyond each inner tile edge, "
          f"tolerance {arguments.tolerance:.3f} um, box {' '.join(um(value, units) for value in grid['box'])} um")
    print(f"  {'rule':24} {'layer':5} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9} {'tile':>7} {'cut':>7} {'box':>7}  class     nets")
    for marker in sorted(run["markers"], key=lambda marker: (marker["box"], marker["rule"], marker["nets"])):
        place = " ".join(f"{um(value, units):>9}" for value in marker["box"])
        gaps = " ".join(f"{um(marker['distances'][name], units):>7}" for name in ("tile", "cut", "box"))
        note = f" (stays in run {marker['stays']})" if "stays" in marker else ""
        print(f"  {marker['rule']:24} {marker['layer']:5} {place} {gaps}  {marker['class']:9} {marker['nets']}{note}")
    print()

print(f"{'rule':24} {'layer':5} {'class':9} " + " ".join(f"{run['grid']['label']:>10}" for run in runs))
rows = sorted({(marker["rule"], marker["layer"], marker["class"]) for run in runs for marker in run["markers"]})
for rule, layer, kind in rows:
    counts = [sum(1 for marker in run["markers"] if (marker["rule"], marker["layer"], marker["class"]) == (rule, layer, kind))
              for run in runs]
    print(f"{rule:24} {layer:5} {kind:9} " + " ".join(f"{count:>10}" for count in counts))
print(f"{'all':24} {'':5} {'':9} " + " ".join(f"{len(run['markers']):>10}" for run in runs))
print()

# Markers at the cuts of one run that lie off the cuts of another, and
# how many of them the other run no longer reports.
for run in runs:
    for other in runs:
        if other is run:
            continue
        off = [marker for marker in run["markers"] if near_cut(marker, run) and not near_cut(marker, other)
               and inside(marker["box"], other["grid"]["box"])]
        gone = [marker for marker in off if other["present"][key(marker)] == 0]
        print(f"moved with the tiles: {len(gone)} of {len(off)} markers at the cuts of run {run['grid']['label']} "
              f"that lie off the cuts of run {other['grid']['label']}")

# VERDICT
# Fault lines are printed in the form of the known list.
unknown = [marker for name, marker in faults.items() if name not in known]
for marker in faults.values():
    state = "known" if key(marker) in known else "new"
    print(f"fault ({state}; {marker['nets']}): {marker['layer']} "
          f"{' '.join(um(value, marker['units']) for value in marker['box'])} {marker['rule']}")
if problems:
    fail("; ".join(problems))
if unknown:
    fail(f"{len(unknown)} of {len(faults)} markers away from every cut of the checker's tiles and box are not known")
counts = " and ".join(str(len(run["markers"])) for run in runs)
if faults:
    print(f"MARKERS PASS: {counts} markers, {len(faults)} of them known faults, the rest at the cuts of their runs")
else:
    print(f"MARKERS PASS: {counts} markers, every one at a cut of its run")
