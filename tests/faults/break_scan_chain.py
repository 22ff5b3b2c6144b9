#!/usr/bin/env python3
# deliberate test bug: chain 3 of the stitched netlist skips two stages in its middle
import argparse
import re
import sys
from pathlib import Path

RESULTS = Path("build/flow/results/asap7/romblon/base")
CHAIN = 3


def netlist_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"))
parser.add_argument("--out", help="damaged copy (default: the netlist itself)")
arguments = parser.parse_args()

stages = {}
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split("#", 1)[0].split()
    if len(fields) >= 3 and fields[0] == str(CHAIN) and fields[1].isdigit():
        stages[int(fields[1])] = netlist_name(fields[2])
middle = len(stages) // 2
if middle < 3:
    sys.exit(f"chain {CHAIN} is too short to cut")

# The stage in the middle takes the scan input of the stage two before it.
text = Path(arguments.netlist).read_text()


def scan_input(name):
    match = re.search(re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.S)
    if match is None:
        match = re.search(r"\b" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"{name} is not in {arguments.netlist}")
    pin = re.search(r"\.SI\(([^()]*?)\s*\)", match.group(1))
    if pin is None:
        sys.exit(f"{name} has no SI connection")
    return match, pin


target, target_pin = scan_input(stages[middle])
_, source_pin = scan_input(stages[middle - 2])
start = target.start(1) + target_pin.start(1)
end = target.start(1) + target_pin.end(1)
text = text[:start] + source_pin.group(1) + text[end:]
Path(arguments.out or arguments.netlist).write_text(text)
print(f"chain {CHAIN}: {stages[middle]} now takes {source_pin.group(1).strip()} and skips stages {middle - 2} and {middle - 1}")
