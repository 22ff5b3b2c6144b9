import os
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]

# Low five bits of a wire entry's opcode
OPCODE_MASK = 0x1F
RECT = 0x0E
OPERAND = 0x0B


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# The decoder gives a patch (RECT) without its offsets, so they are read
# from the wire's own entries: the opcode and three operands.
def rect_offsets(wire, index):
    codes = [wire.getOpcode(index + offset) & OPCODE_MASK for offset in range(4)]
    if codes != [RECT, OPERAND, OPERAND, OPERAND]:
        fail(f"{wire.getNet().getName()}: patch at entry {index} is not encoded as expected")
    return [wire.getData(index + offset) for offset in range(4)]


# A wire as a list of steps by name, so that wires of two databases
# compare.
def steps(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return result
        if opcode == odb.dbWireDecoder.PATH:
            result.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            result.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            result.append(("point", decoder.getJunctionId(), *decoder.getPoint()[:2]))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            result.append(("point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()[:3]))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            result.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            result.append(("rect", *rect_offsets(wire, decoder.getJunctionId())))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            result.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        else:
            fail(f"{wire.getNet().getName()}: opcode {opcode}, which this stage does not copy")


# Junction ids of the source are entry numbers of the source wire, so
# they are mapped to the ids that the encoder hands out.
def copy_wire(source, net):
    block = net.getBlock()
    tech = block.getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    for step in steps(source):
        kind = step[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(step[1]), step[2])
        elif kind == "junction":
            encoder.newPath(junctions[step[1]], step[2])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(step[2], step[3])
        elif kind == "point_ext":
            junctions[step[1]] = encoder.addPoint(step[2], step[3], step[4])
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(tech.findVia(step[2]))
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
    encoder.end()


# A wire's own entries, opcode and operand, as the database stores them.
def entries(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def comparable(wire_steps):
    return [step[:1] + step[2:] if step[0] in ("point", "point_ext", "tech_via") else step
            for step in wire_steps if step[0] != "junction"]


tech = Tech()
design = Design(tech)
design.readDb(f"{RESULTS}/6_1_patch.odb")
block = design.getBlock()


def other_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


routed_block = other_block(f"{RESULTS}/6_4_route.odb")

with open(f"{RESULTS}/eco1_nets.txt") as channel:
    changed = [line.strip() for line in channel if line.strip()]

# SPLICE
# Each changed net takes its wire from the routing session. No other net
# of the patched database is touched.
log = []
for name in changed:
    net = block.findNet(name)
    source = routed_block.findNet(name)
    if net is None or source is None:
        fail(f"{name} is missing from a database")
    if net.getWire() is not None:
        fail(f"{name} has a wire in the patched database")
    if source.getWire() is None:
        if len(source.getITerms()) + len(source.getBTerms()) > 1:
            fail(f"{name} was not routed")
        log.append(f"{name}: one pin left, no wire")
        continue
    copy_wire(source.getWire(), net)
    if comparable(steps(net.getWire())) != comparable(steps(source.getWire())):
        fail(f"{name}: the copied wire differs from the routed one")
    log.append(f"{name}: {len(steps(net.getWire()))} steps copied")

# HELD NETS
# Every other net's wire entries equal those of the release and of the
# routing session, so neither the edit nor the router moved a wire.
base_block = other_block(f"{RESULTS}/../base/6_final.odb")
held = 0
for net in base_block.getNets():
    name = net.getName()
    if name in changed:
        continue
    wire = entries(net)
    for label, other in (("patched", block), ("routed", routed_block)):
        if entries(other.findNet(name)) != wire:
            fail(f"{name}: wire differs from the release's in the {label} database")
    held += 1
log.append(f"held nets: {held}, wire entries equal to the release's in the patched and the routed database")
os.makedirs(REPORTS, exist_ok=True)
with open(f"{REPORTS}/eco1_splice.txt", "w") as channel:
    channel.write("Generated by scripts/eco1_splice.py.\n" + "\n".join(log) + "\n")
print("\n".join(log))

design.writeDb(f"{RESULTS}/6_5_splice.odb")
