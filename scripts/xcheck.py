#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODELS = sorted((ROOT / "tb/models").glob("*.sv"))


def kit_blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.S | re.M)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def cell_library(names):
    modules = {}
    primitives = {}
    for path in sorted(CELL_DIR.glob("*.v")):
        text = path.read_text(errors="replace")
        for name, body in kit_blocks(text, "module").items():
            modules.setdefault(name, body)
        for name, body in kit_blocks(text, "primitive").items():
            primitives.setdefault(name, body)
    missing = [name for name in names if name not in modules]
    if missing:
        sys.exit(f"XCHECK FAIL no kit model for {', '.join(missing)}")
    used = [modules[name] for name in names]
    needed = [body for name, body in primitives.items() if any(re.search(rf"\b{name}\b", module) for module in used)]
    return "`timescale 1ns/1ps\n" + "\n".join(needed + used) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description, whose files are simulated")
    parser.add_argument("--out", default=str(ROOT / "build/xcheck"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / arguments.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    rtl = "\n".join(path.read_text() for path in sources)
    cells = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_[RLS]+)\s+\w+\s*\(", rtl, re.M)))
    (out / "cells.v").write_text(cell_library(cells))

    command = ["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "xcheck_tb"]
    command += [str(path) for path in sources] + [str(path) for path in MODELS]
    command += [str(out / "cells.v"), str(ROOT / "tb/xcheck_tb.sv")]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        sys.exit("XCHECK FAIL compile")

    try:
        run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], capture_output=True, text=True, timeout=600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        sys.exit("XCHECK FAIL time-out")
    (out / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if run.returncode != 0 or not lines or not lines[-1].startswith("XCHECK PASS"):
        sys.exit("XCHECK FAIL see " + str(out / "run.log"))


if __name__ == "__main__":
    main()
