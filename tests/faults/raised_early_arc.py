#!/usr/bin/env python3
# deliberate test bug: the TT early model gives one pixel output its rising clock to output 2 ps late
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default="build/views/romblon_func_TT_early.lib")
parser.add_argument("--pin", default="pix_out_valid")
parser.add_argument("--shift", type=float, default=2.0, help="ps")
arguments = parser.parse_args()

text = Path(arguments.liberty).read_text()
pin = re.search(r'pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
if pin is None:
    sys.exit(f"{arguments.pin} is not in {arguments.liberty}")
end = text.find("\n    pin(", pin.end())
body = text[pin.end():end if end > 0 else len(text)]

arc = re.search(r"timing_type : rising_edge;.*?cell_rise\(\w*\) \{.*?values\(([^)]*)\)", body, re.S)
if arc is None:
    sys.exit(f"{arguments.pin} has no rising clock to output table")
old = arc.group(1)
new = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + arguments.shift:.5f}", old)
start = pin.end() + arc.start(1)
text = text[:start] + new + text[start + len(old):]
Path(arguments.liberty).write_text(text)
print(f"{arguments.pin}: rising clock to output ({old.strip(chr(34))}) ps is now ({new.strip(chr(34))}) ps")
