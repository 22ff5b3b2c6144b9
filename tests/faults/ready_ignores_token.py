#!/usr/bin/env python3
# deliberate test bug: revision 2's ready register ignores a waiting table token
import sys
from pathlib import Path

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/rtl/stream_in.sv")
text = source.read_text()
term = " & ~token_request"
if text.count(term) != 1:
    sys.exit(f"{source} holds the ready term {text.count(term)} times, once expected")
source.write_text(text.replace(term, ""))
print(f"{source}: ready no longer waits for a table token")
