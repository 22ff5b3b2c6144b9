#!/usr/bin/env python3
# deliberate test bug: one cell of the ring node is moved to the core's centre
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/results/asap7/romblon/base/3_1_global_place.odb")
parser.add_argument("--out", help="damaged copy (default: the database itself)")
arguments = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
core = block.getCoreArea()
cells = [inst for inst in block.getInsts() if inst.getName().startswith("u_ring/")]
if not cells:
    sys.exit("no cell of the ring node in the database")
cells[0].setLocation((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
odb.write_db(db, arguments.out or arguments.database)
print(f"{cells[0].getName()} moved to the core's centre")
