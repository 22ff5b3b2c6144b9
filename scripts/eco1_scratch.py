import os
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]

# Low five bits of a wire entry's opcode
OPCODE_MASK = 0x1F
RECT = 0x0E
OPERAND = 0x0B


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Segments and vias come from the path iterator. Patches (RECT) are left
# out by the iterator, so they are read from the wire's own entries, where
# a patch is its opcode and three operands offset from the last point.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, part.point.getX(), part.point.getY()))
            else:
                box = shape.getBox()
                shapes.append(("box", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            fail(f"{wire.getNet().getName()}: short or virtual wire, which this stage does not carry over")
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer == bottom else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            codes = [wire.getOpcode(index + offset) & OPCODE_MASK for offset in range(4)]
            if codes != [RECT, OPERAND, OPERAND, OPERAND] or point is None:
                fail(f"{wire.getNet().getName()}: patch at entry {index} is not encoded as expected")
            dx1, dy1, dx2, dy2 = [wire.getData(index + offset) for offset in range(4)]
            x, y = point
            shapes.append(("box", layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{RESULTS}/6_1_patch.def")
block = design.getBlock()

with open(f"{RESULTS}/eco1_nets.txt") as channel:
    changed = {line.strip() for line in channel if line.strip()}

# HELD NETS
# Every net but the changed ones becomes special, its wire redrawn as
# special wires, so that the global router gives guides to the changed
# nets alone and leaves the rest as they are.
held = 0
shape_count = 0
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            fail(f"{name} is to be routed but has a wire")
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        shapes = wire_shapes(wire)
        special = odb.dbSWire_create(net, "FIXED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special, shape[1], *shape[2:], "NONE")
        shape_count += len(shapes)
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

missing = changed - {net.getName() for net in block.getNets()}
if missing:
    fail(f"changed nets not in the DEF: {' '.join(sorted(missing))}")
print(f"held nets: {held}, {shape_count} shapes as special wires; nets to route: {len(changed)}")

design.writeDb(f"{RESULTS}/6_2_scratch.odb")
