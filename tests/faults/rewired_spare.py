#!/usr/bin/env python3
# deliberate test bug: revision 2 puts a used spare's input back on its tie, or connects an unused spare
import argparse
import csv
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/results/asap7/romblon/eco1/6_final.odb")
parser.add_argument("--spares", default="views/romblon_eco1_spares.csv")
parser.add_argument("--out", help="damaged copy (default: the database itself)")
parser.add_argument("--kind", choices=["tied", "connected"], default="tied",
                    help="tied: the first used spare's first input goes back to its cluster's tie net; "
                         "connected: an unused spare of that cluster takes the used spare's input net")
arguments = parser.parse_args(sys.argv[1:])

with open(arguments.spares, newline="") as listing:
    rows = list(csv.DictReader(line for line in listing if not line.startswith("#")))
used = [row["instance"] for row in rows if row.get("used") == "yes" and not row["master"].startswith("TIE")]
if not used:
    sys.exit(f"{arguments.spares} lists no used spare")

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

# Held instances and nets take no new connection (ODB-0369), so each hold
# is lifted for the edit and put back.
def reconnect(iterm, net):
    inst = iterm.getInst()
    held = [item for item in (inst, iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)


spare = block.findInst(used[0])
cluster = re.match(r"spare_[a-z]+[0-9]?_[0-9]+", used[0]).group(0)
pin = next(iterm for iterm in spare.getITerms() if iterm.isInputSignal())
if arguments.kind == "tied":
    tie = block.findNet(f"{cluster}_low_0")
    if tie is None:
        sys.exit(f"{cluster} has no tie net {cluster}_low_0")
    print(f"{spare.getName()}/{pin.getMTerm().getName()} moves from {pin.getNet().getName()} to {tie.getName()}")
    reconnect(pin, tie)
else:
    idle = next((row["instance"] for row in rows if row["instance"].startswith(cluster + "_")
                 and row.get("used") == "no" and not row["master"].startswith("TIE")), None)
    if idle is None:
        sys.exit(f"{cluster} has no unused spare")
    target = next(iterm for iterm in block.findInst(idle).getITerms() if iterm.isInputSignal())
    print(f"{idle}/{target.getMTerm().getName()} moves from {target.getNet().getName()} to {pin.getNet().getName()}")
    reconnect(target, pin.getNet())

odb.write_db(db, arguments.out or arguments.database)
