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
setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)')
match = setup.search(text, pin.end())
if match is None:
    sys.exit(f"{arguments.pin} has no rising setup check")

value = float(match.group(1)) + arguments.shift
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
Path(arguments.liberty).write_text(text)
print(f"{arguments.pin}: rising setup check {match.group(1)} ps is now {value:.5f} ps")
