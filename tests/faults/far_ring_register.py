#!/usr/bin/env python3
# deliberate test bug: the register of ring_in_data[0] is moved to the south edge of the core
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

net = block.findBTerm("ring_in_data[0]").getNet()
moved = 0
pending = [net]
seen = set()
while pending and not moved:
    net = pending.pop()
    if net is None or net.getId() in seen:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getIoType() != "INPUT":
            continue
        if inst.getMaster().findMTerm("CLK") is not None:
            core = block.getCoreArea()
            inst.setLocation(core.xMax() - inst.getMaster().getWidth() - 1000, core.yMin())
            print(f"moved {inst.getName()} to the south-east corner of the core")
            moved += 1
            break
        outputs = [other for other in inst.getITerms() if other.getIoType() == "OUTPUT" and other.getSigType() == "SIGNAL"]
        if outputs:
            pending.append(outputs[0].getNet())

if not moved:
    sys.exit("no register found behind ring_in_data[0]")
odb.write_db(db, arguments.out or arguments.database)
