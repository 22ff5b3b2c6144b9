#!/usr/bin/env python3
# deliberate test bug: the first marker of the router check's sorted list is moved 7 um west and south, off every cut
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", nargs="?", type=Path,
                    default=Path("build/flow/reports/asap7/romblon/base/drc_markers_tiles.txt"))
parser.add_argument("--out", type=Path, help="damaged copy (default: the report itself)")
parser.add_argument("--shift", type=float, default=-7.0, help="move in x and y (um)")
parser.add_argument("--also", type=Path, help="a second report that gets the same moved marker")
arguments = parser.parse_args()

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def move(match):
    values = [float(value) + arguments.shift for value in match.groups()]
    return "bbox = ({:.4f}, {:.4f}) - ({:.4f}, {:.4f})".format(*values)


lines = arguments.report.read_text().splitlines()
index = next((number for number, line in enumerate(lines) if BBOX.search(line)), None)
if index is None:
    sys.exit(f"{arguments.report} has no marker to move")
moved = lines[index - 2:index] + [BBOX.sub(move, lines[index])]
lines[index - 2:index + 1] = moved
(arguments.out or arguments.report).write_text("\n".join(lines) + "\n")
print(f"moved: {moved[0]} {moved[2].strip()}")

# A marker that stays where the other run's tiles are elsewhere is the
# case of a real fault, so the second report can be given the same one.
if arguments.also:
    text = arguments.also.read_text()
    arguments.also.write_text(text.rstrip("\n") + "\n" + "\n".join(moved) + "\n")
