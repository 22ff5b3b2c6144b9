#!/usr/bin/env python3
# deliberate test bug: the SS model's setup check on one pixel input is moved 20 ps earlier
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", default="build/views/romblon_func_SS.lib")
parser.add_argument("--pin", default="pix_in_data[13]")
parser.add_argument("--shift", type=float, default=-20.0, help="ps")
arguments = parser.parse_args()

text = Path(arguments.liberty).read_text()
pin = re.search(r'pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
if pin is None:
    sys.exit(f"{arguments.pin} is not in {arguments.liberty}")
end = text.find("\n    pin(", pin.end())
body = text[pin.end():end if end > 0 else len(text)]

# The check may be a scalar or a table, so every entry of its values moves.
setup = re.search(r"timing_type : setup_rising;.*?rise_constraint\(\w*\) \{.*?values\(([^)]*)\)", body, re.S)
if setup is None:
    sys.exit(f"{arguments.pin} has no rising setup check")
old = setup.group(1)
new = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + arguments.shift:.5f}", old)
start = pin.end() + setup.start(1)
text = text[:start] + new + text[start + len(old):]
Path(arguments.liberty).write_text(text)
print(f"{arguments.pin}: rising setup check ({old.strip(chr(34))}) ps is now ({new.strip(chr(34))}) ps")
