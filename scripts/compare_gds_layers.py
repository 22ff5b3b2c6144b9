#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS before the change")
parser.add_argument("changed", help="GDS after the change")
parser.add_argument("--layers", help="KLayout layer properties (.lyp) that name the layers")
parser.add_argument("--allow", default=r"^(M[1-9]|V[1-8]) ",
                    help="names of the layers that may change (regular expression)")
arguments = parser.parse_args()


# Layer names from the .lyp entries, which read like "19 / 0 M1 drawing".
def layer_names(path):
    names = {}
    if path:
        with open(path) as channel:
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", channel.read()):
                names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Every shape of a cell, by layer and datatype, as text.
def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = [str(shape) for shape in cell.shapes(index).each()]
        if items:
            shapes[(info.layer, info.datatype)] = Counter(items)
    return shapes


def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return instance.cell.name, f"{instance.cplx_trans}{array}"


def instances(cell):
    return Counter(instance_key(instance) for instance in cell.each_inst())


# Layers drawn in a cell or below it.
def cell_layers(layout, cell, memo):
    if cell.name not in memo:
        found = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            found |= cell_layers(layout, layout.cell(child), memo)
        memo[cell.name] = found
    return memo[cell.name]


names = layer_names(arguments.layers)
allowed = re.compile(arguments.allow)
base = read(arguments.base)
changed = read(arguments.changed)
if base.dbu != changed.dbu:
    sys.exit(f"FAIL: database units differ ({base.dbu} and {changed.dbu})")
base_top = base.top_cell()
changed_top = changed.top_cell()

# Where each layer differs: shapes of the top cell, cells of the library,
# and placements in the top cell (cell moved, added or removed).
top_only_base = Counter()
top_only_changed = Counter()
library_cells = defaultdict(set)
placements = defaultdict(Counter)
base_memo = {}
changed_memo = {}

base_shapes = cell_shapes(base, base_top)
changed_shapes = cell_shapes(changed, changed_top)
for key in set(base_shapes) | set(changed_shapes):
    before = base_shapes.get(key, Counter())
    after = changed_shapes.get(key, Counter())
    top_only_base[key] = sum((before - after).values())
    top_only_changed[key] = sum((after - before).values())

for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = changed.cell_by_name(cell.name)
    if other is None or cell_shapes(base, cell) != cell_shapes(changed, changed.cell(other)) \
            or instances(cell) != instances(changed.cell(other)):
        for key in cell_layers(base, cell, base_memo):
            library_cells[key].add(cell.name)
for cell in changed.each_cell():
    if cell.cell_index() != changed_top.cell_index() and base.cell_by_name(cell.name) is None:
        for key in cell_layers(changed, cell, changed_memo):
            library_cells[key].add(cell.name)

base_instances = instances(base_top)
changed_instances = instances(changed_top)
for layout, memo, difference in ((base, base_memo, base_instances - changed_instances),
                                 (changed, changed_memo, changed_instances - base_instances)):
    for (name, transformation), count in difference.items():
        for key in cell_layers(layout, layout.cell(layout.cell_by_name(name)), memo):
            placements[key][name] += count

# The area of each difference is taken as the XOR of the flat layer
# within the box that holds all differences, which keeps it small.
area = db.Box()
difference_instances = (base_instances - changed_instances) + (changed_instances - base_instances)
for top, shapes, others in ((base_top, base_shapes, changed_shapes), (changed_top, changed_shapes, base_shapes)):
    layout = top.layout()
    for key, items in shapes.items():
        if items == others.get(key):
            continue
        for shape in top.shapes(layout.find_layer(*key)).each():
            if str(shape) not in others.get(key, Counter()):
                area += shape.bbox()
    for instance in top.each_inst():
        if instance_key(instance) in difference_instances:
            area += instance.bbox()


def xor_area(key):
    if area.empty():
        return 0.0
    regions = []
    for layout, top in ((base, base_top), (changed, changed_top)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec_overlapping(index, area)) & db.Region(area))
    return (regions[0] ^ regions[1]).area() * base.dbu * base.dbu


keys = set()
for layout in (base, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

print(f"{'layer':>8}  {'name':<18} {'top shapes':>10} {'only base':>9} {'only new':>8} "
      f"{'placements':>10} {'cells':>5} {'XOR um2':>9}  result")
changed_layers = []
failures = []
for key in sorted(keys):
    name = names.get(key, "")
    placed = sum(placements[key].values())
    differs = top_only_base[key] or top_only_changed[key] or placed or library_cells[key]
    xor = xor_area(key) if differs else 0.0
    if not differs:
        result = "same"
    elif allowed.search(name + " "):
        result = "changed"
        changed_layers.append(name or f"{key[0]}/{key[1]}")
    else:
        result = "FAIL base layer changed"
        failures.append(name or f"{key[0]}/{key[1]}")
    print(f"{key[0]:>5}/{key[1]:<3} {name:<18} {sum(base_shapes.get(key, Counter()).values()):>10} "
          f"{top_only_base[key]:>9} {top_only_changed[key]:>8} {placed:>10} {len(library_cells[key]):>5} {xor:>9.3f}  {result}")

if difference_instances:
    moved = Counter()
    for (name, transformation), count in difference_instances.items():
        moved[name] += count
    print("\ncells placed differently (both sides counted): " +
          ", ".join(f"{name} {count}" for name, count in sorted(moved.items())))
print(f"\nchanged layers: {' '.join(changed_layers) if changed_layers else 'none'}")
if failures:
    print(f"GDS LAYERS FAIL: {len(failures)} layers outside the allowed set differ: {' '.join(failures)}")
    sys.exit(1)
print("GDS LAYERS PASS: only allowed layers differ")
