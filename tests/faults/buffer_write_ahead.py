#!/usr/bin/env python3
# deliberate test bug: the speed grade's output buffer writes a lane beat one entry past the write pointer
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/1g2/rtl/stream_out.sv")
text = source.read_text()
write = "buffer_data[write_pointer] <= lane_data;"
if text.count(write) != 1:
    sys.exit(f"{source} holds the buffer write {text.count(write)} times, once expected")
source.write_text(text.replace(write, "buffer_data[write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1] <= lane_data;"))
print(f"{source}: lane data written one entry ahead")
