#!/usr/bin/env python3
# deliberate test bug: one west pin of the speed grade's abstract stands one track higher
import re
import sys
from pathlib import Path

abstract = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views_1g2/romblon.lef")
text = abstract.read_text()
pin = re.search(r"^  PIN pix_in_valid\n.*?^  END pix_in_valid$", text, re.S | re.M)
if pin is None:
    sys.exit(f"{abstract} has no pin pix_in_valid")
shape = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(0))
if shape is None:
    sys.exit(f"{abstract}: pix_in_valid has no shape")
x0, y0, x1, y1 = (float(value) for value in shape.groups())
moved = pin.group(0).replace(shape.group(0), f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;")
abstract.write_text(text.replace(pin.group(0), moved))
print(f"{abstract}: pix_in_valid moved up by 0.048 um")
