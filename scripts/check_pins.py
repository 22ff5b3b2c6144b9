#!/usr/bin/env python3
import argparse
import re
import sys

# A chip places either grade in the same slot, so the speed grade's
# abstract must have revision 2's outline and every pin with the same
# direction, use, layer and shapes, in the same order.


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if macro is None:
        raise ValueError(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise ValueError(f"{path} gives no size")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        attributes = dict(re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;", match.group(2), re.M))
        pins.append((match.group(1), attributes.get("DIRECTION"), attributes.get("USE"), tuple(shapes)))
    if not pins:
        raise ValueError(f"{path} holds no pins")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract of revision 2")
parser.add_argument("abstract", help="abstract to hold against it")
arguments = parser.parse_args()

try:
    reference = read_abstract(arguments.reference)
    abstract = read_abstract(arguments.abstract)
except (OSError, ValueError) as error:
    print(f"FAIL abstract: {error}")
    print("PINS FAIL")
    sys.exit(1)

problems = []
if abstract[0] != reference[0]:
    problems.append(f"macro {abstract[0]}, not {reference[0]}")
if abstract[1] != reference[1]:
    problems.append(f"size {abstract[1][0]:g} x {abstract[1][1]:g} um, not {reference[1][0]:g} x {reference[1][1]:g}")
names = [pin[0] for pin in abstract[2]]
reference_names = [pin[0] for pin in reference[2]]
if sorted(names) != sorted(reference_names):
    problems.append(f"pins {sorted(set(names) ^ set(reference_names))} are in one abstract only")
elif names != reference_names:
    problems.append("the pins stand in another order")
reference_pins = {pin[0]: pin for pin in reference[2]}
for pin in abstract[2]:
    other = reference_pins.get(pin[0])
    if other is not None and pin != other:
        problems.append(f"pin {pin[0]} differs: {pin[1:]} against {other[1:]}")

print(f"{'FAIL' if problems else 'PASS'} outline: {abstract[1][0]:g} x {abstract[1][1]:g} um against "
      f"{reference[1][0]:g} x {reference[1][1]:g} um")
print(f"{'FAIL' if problems else 'PASS'} pins: {len(names)} of {len(reference_names)} compared by direction, use, "
      f"layer, shapes and order")
for problem in problems[:20]:
    print(f"  {problem}")
print("PINS FAIL" if problems else "PINS PASS")
sys.exit(1 if problems else 0)
