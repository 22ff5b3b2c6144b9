#!/usr/bin/env python3
# deliberate test bug: one SRAM wrapper of the stitched netlist loses an observe or a bypass connection
import argparse
import re
import sys
from pathlib import Path

RESULTS = Path("build/flow/results/asap7/romblon/base")
WRAPPER = "u_lane1/u_encode_g/u_ram"
BIT = 5

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
parser.add_argument("--out", help="damaged copy (default: the netlist itself)")
parser.add_argument("--kind", choices=["observe", "bypass"], default="observe",
                    help="observe: the flop of addr_in[5] takes addr_in[4]; "
                         "bypass: a read register bit takes the macro output in test mode too")
arguments = parser.parse_args()
text = Path(arguments.netlist).read_text()


def data_pin(name):
    match = re.search(re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"{name} is not in {arguments.netlist}")
    pin = re.search(r"\.D\(([^()]*?)\s*\)", match.group(1))
    if pin is None:
        sys.exit(f"{name} has no D connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


if arguments.kind == "observe":
    target = f"{WRAPPER}/u_access/observe[{BIT}]$_DFF_P_"
    source = data_pin(f"{WRAPPER}/u_access/observe[{BIT - 1}]$_DFF_P_")[2]
else:
    target = f"{WRAPPER}/u_access/read_data[{BIT}]$_DFF_P_"
    source = f"\\{WRAPPER}/macro_read[{BIT}] "
    if source not in text:
        sys.exit(f"{source.strip()} is not in {arguments.netlist}")

start, end, old = data_pin(target)
text = text[:start] + source + text[end:]
Path(arguments.out or arguments.netlist).write_text(text)
print(f"{target}: D now takes {source.strip()} in place of {old.strip()}")
