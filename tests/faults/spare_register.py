#!/usr/bin/env python3
# deliberate test bug: a register of lane 0 is renamed as a spare flop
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

registers = sorted(inst.getName() for inst in block.getInsts()
                   if inst.getName().startswith("u_lane0/") and inst.getMaster().getName().startswith("SDFH"))
if not registers:
    sys.exit("no register of lane 0 found")
inst = block.findInst(registers[0])
inst.rename("spare_lane0_0_flop_9")

odb.write_db(db, arguments.out or arguments.database)
print(f"{registers[0]} renamed to spare_lane0_0_flop_9")
