#!/usr/bin/env python3
# deliberate test bug: the derivative's outline has 353 core rows, as sizing from its starting utilization gives
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

DATABASES = ["2_6_scan.odb", "3_1_global_place.odb"]

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="?", default="build/flow/results/asap7/romblon/compact")
parser.add_argument("--out", help="folder for the damaged copies (default: the results folder itself)")
arguments = parser.parse_args(sys.argv[1:])
out = arguments.out or arguments.results
os.makedirs(out, exist_ok=True)

# The die and the core grow by one row up and two rows east, so the
# width stays twice the height (199.26 x 99.63 um from 198.72 x 99.36 um).
for name in DATABASES:
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(arguments.results, name))
    block = db.getChip().getBlock()
    rows = block.getRows()
    if not rows:
        sys.exit(f"{name} has no rows")
    row_height = rows[0].getSite().getHeight()
    die = block.getDieArea()
    core = block.getCoreArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2 * row_height, die.yMax() + row_height))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + 2 * row_height, core.yMax() + row_height))
    odb.write_db(db, os.path.join(out, name))
    print(f"{name}: core {(core.dy() + row_height) // row_height} rows, die "
          f"{(die.dx() + 2 * row_height) / block.getDbUnitsPerMicron():.3f} x "
          f"{(die.dy() + row_height) / block.getDbUnitsPerMicron():.3f} um")
