#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("base", type=Path, help="DEF of the release")
parser.add_argument("eco", type=Path, help="DEF after the change")
parser.add_argument("changed", type=Path, help="changed nets, one a line")
arguments = parser.parse_args()


# Sections by name, each as its lines. The NETS section is also split into
# one text block for each net.
def read_def(path):
    sections = {}
    name = "HEADER"
    for line in path.read_text().splitlines():
        if name == "HEADER" or line.startswith("END "):
            match = re.match(r"(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS|REGIONS) ", line)
            if match:
                name = match.group(1)
                sections[name] = []
                continue
            if line.startswith("END ") and line.split()[1] == name:
                name = "HEADER" if name != "NETS" else "TAIL"
                continue
        sections.setdefault(name, []).append(line)
    nets = {}
    current = None
    for line in sections.get("NETS", []):
        if line.startswith("    - "):
            current = line.split()[1]
            nets[current] = []
        nets[current].append(line)
    return sections, {net: "\n".join(lines) for net, lines in nets.items()}


# Wire length in um by layer and vias by name, from the routing
# statements of a net.
def wiring(text):
    lengths = Counter()
    vias = Counter()
    for match in re.finditer(r"(?:\+ ROUTED|NEW) (\S+) ([^\n;]*)", text):
        layer, rest = match.groups()
        rest = re.sub(r"RECT \([^)]*\)", "", rest)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", rest)
        x = y = None
        for point_x, point_y in points:
            new_x = x if point_x == "*" else int(point_x)
            new_y = y if point_y == "*" else int(point_y)
            if x is not None:
                lengths[layer] += (abs(new_x - x) + abs(new_y - y)) / 1000
            x, y = new_x, new_y
        tail = rest.rsplit(")", 1)[-1].split()
        if tail:
            vias[tail[0]] += 1
    return lengths, vias


base_sections, base_nets = read_def(arguments.base)
eco_sections, eco_nets = read_def(arguments.eco)
changed = {line.strip() for line in arguments.changed.read_text().splitlines() if line.strip()}
failures = []

# Everything outside the nets is the same: header, vias, cells, pins,
# blockages and supply wiring.
for name in sorted(set(base_sections) | set(eco_sections)):
    if name == "NETS":
        continue
    if base_sections.get(name) != eco_sections.get(name):
        failures.append(f"section {name} differs")
    else:
        print(f"same: section {name} ({len(base_sections[name])} lines)")

held = [net for net in base_nets if net not in changed]
moved = [net for net in held if base_nets[net] != eco_nets.get(net)]
added = [net for net in eco_nets if net not in base_nets and net not in changed]
print(f"same: {len(held) - len(moved)} of {len(held)} nets outside the change, connections and wires")
for net in moved:
    failures.append(f"net {net} differs")
for net in added:
    failures.append(f"net {net} is new but not listed as changed")

# WIRE OF THE CHANGED NETS
before_lengths, before_vias = Counter(), Counter()
after_lengths, after_vias = Counter(), Counter()
for net in sorted(changed):
    if net not in eco_nets:
        failures.append(f"changed net {net} is missing")
        continue
    lengths, vias = wiring(base_nets.get(net, ""))
    before_lengths.update(lengths)
    before_vias.update(vias)
    lengths, vias = wiring(eco_nets[net])
    after_lengths.update(lengths)
    after_vias.update(vias)

print(f"\nwire of the {len(changed)} changed nets, before and after")
print(f"{'layer':<8} {'before um':>10} {'after um':>10} {'added um':>10}")
for layer in sorted(set(before_lengths) | set(after_lengths)):
    print(f"{layer:<8} {before_lengths[layer]:10.2f} {after_lengths[layer]:10.2f} "
          f"{after_lengths[layer] - before_lengths[layer]:10.2f}")
total_before = sum(before_lengths.values())
total_after = sum(after_lengths.values())
print(f"{'total':<8} {total_before:10.2f} {total_after:10.2f} {total_after - total_before:10.2f}")
print(f"{'via':<8} {'before':>10} {'after':>10} {'added':>10}")
for via in sorted(set(before_vias) | set(after_vias)):
    print(f"{via:<8} {before_vias[via]:10d} {after_vias[via]:10d} {after_vias[via] - before_vias[via]:10d}")

if failures:
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print(f"DEF CHECK FAILED: {len(failures)} differences outside the changed nets")
    sys.exit(1)
print("DEF CHECK PASSED: only the changed nets differ")
