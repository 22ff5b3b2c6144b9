#!/usr/bin/env python3
# deliberate test bug: every third cell of the final database is swapped to its SLVT twin
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/results/asap7/romblon/base/6_final.odb")
parser.add_argument("--out", help="damaged copy (default: the database itself)")
arguments = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

# The flow maps to LVT and RVT only, so the SLVT cells are read in first.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
if db.findMaster("INVx1_ASAP7_75t_SL") is None:
    odb.read_lef(db, os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"))

# The spare gates are dont_touch, which refuses a new master (ODB-0368).
swapped = 0
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE" and not inst.isDoNotTouch()]
for index, inst in enumerate(cells):
    name = inst.getMaster().getName()
    if index % 3 or name.endswith("_SL"):
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, arguments.out or arguments.database)
print(f"{swapped} of {len(cells)} cells swapped to SLVT")
