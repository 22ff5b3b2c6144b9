#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
RESULTS = ROOT / "build/flow/results/asap7/romblon/base"
MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
BENCH = ROOT / "tb/scan_shift_tb.sv"
THREADS = 3
CHAINS = 8

# Stage contents are read at both ends of each chain and at every 32nd
# stage between. A reference into the netlist is slow to build: one to
# every stage took the build from 3 minutes to 20.
PROBED_ENDS = 4
PROBE_STEP = 32

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

# The kit's Liberty leaves out the integrated clock gate's latch, so its
# model is written here. The latch is open while CLK is low.
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log.write_text(result.stdout + result.stderr)
    return result


# NETLIST
def final_netlist(arguments, out):
    if arguments.netlist:
        return Path(arguments.netlist)
    written = RESULTS / "6_final.v"
    if arguments.odb is None and written.exists():
        return written
    database = Path(arguments.odb or RESULTS / "6_final.odb")
    if not database.exists():
        fail(f"neither {written} nor {database} exists")
    netlist = out / (database.stem + ".v")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], out / "write_netlist.log", 600)
    if result.returncode != 0 or not netlist.exists():
        fail(f"could not write a netlist from {database} (see {out / 'write_netlist.log'})")
    return netlist


# Spare flops have their pins tied and stay off the chains until a change
# uses them. The target check holds them to the committed spare list.
def scan_flops(masters):
    flops = {name for master, entry in masters.items() if master.startswith("SDFH") for name in entry["names"]}
    spares = {name for name in flops if name.startswith("spare_")}
    return flops - spares, spares


def instances(text):
    masters = {}
    for match in INSTANCE.finditer(text):
        master, name, first = match.groups()
        if master in KEYWORDS:
            continue
        entry = masters.setdefault(master, {"names": set(), "connected": False})
        entry["names"].add(name[1:] if name.startswith("\\") else name)
        if first != ")":
            entry["connected"] = True
    return masters


# CHAIN DESCRIPTION
# One line a stage: chain, position and instance, position 0 next to
# scan_in. The parity file gives each chain's length and whether scan_out
# is the inverse of the bit shifted in. Without it the parity follows
# from the length, because each SDFH stage inverts.
def read_chains(path):
    if not path.exists():
        fail(f"{path} is missing")
    stages = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number} is not 'chain position instance': {line.strip()}")
        # The database escapes bus brackets in names, the netlist doesn't.
        name = fields[2].lstrip("\\").replace("\\[", "[").replace("\\]", "]")
        stages.setdefault(int(fields[0]), {})[int(fields[1])] = name
    if sorted(stages) != list(range(CHAINS)):
        fail(f"{path} describes chains {sorted(stages)}, not 0 to {CHAINS - 1}")
    chains = []
    for chain in range(CHAINS):
        positions = sorted(stages[chain])
        if positions != list(range(len(positions))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        chains.append([stages[chain][position] for position in positions])
    return chains


def read_parity(path, chains):
    if not path.exists():
        print(f"SCAN {path} is missing, so each chain inverts when its length is odd")
        return {chain: len(members) % 2 for chain, members in enumerate(chains)}
    parity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not all(field.isdigit() for field in fields) or fields[3] not in ("0", "1"):
            fail(f"{path}:{number} is not 'chain length inversions parity': {line.strip()}")
        chain, length = int(fields[0]), int(fields[1])
        if chain >= CHAINS or length != len(chains[chain]):
            fail(f"{path}:{number} gives chain {chain} {length} stages, the description {len(chains[chain]) if chain < CHAINS else 'none'}")
        parity[chain] = int(fields[3])
    if sorted(parity) != list(range(CHAINS)):
        fail(f"{path} gives the parity of chains {sorted(parity)}, not 0 to {CHAINS - 1}")
    return parity


# CELL MODELS
def cell_models(masters, out):
    libraries = sorted(path for path in LIBRARY.glob("asap7sc7p5t_*_TT_*.lib*")
                       if "FAKE" not in path.name and "_SRAM_" not in path.name)
    if not libraries:
        fail(f"no Liberty files in {LIBRARY}")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {out / 'liberty_cells.v'}\n"
    (out / "cells.ys").write_text(script)
    result = run(["yosys", "-q", "-s", str(out / "cells.ys")], out / "cells.log", 600)
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files (see {out / 'cells.log'})")
    text = (out / "liberty_cells.v").read_text()
    blocks = {match.group(1): match.group(0)
              for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\b", text, re.S | re.M)}

    own = {path.stem for path in MODELS}
    models = []
    missing = []
    for master, entry in sorted(masters.items()):
        if master in own or master == "romblon":
            continue
        if master.startswith("ICG"):
            models.append(GATE_MODEL.format(name=master))
        elif master in blocks and "always_latch" not in blocks[master] and "$" not in blocks[master]:
            models.append(blocks[master])
        elif not entry["connected"]:
            models.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    cells = out / "cells.v"
    cells.write_text("\n".join(models))
    return cells


def chain_header(chains, parity, names, source, netlist):
    lines = [f"// Generated by scripts/scan_shift.py from {source} and {netlist}.",
             f"localparam int CHAINS = {CHAINS};",
             f"localparam int LONGEST = {max(len(chain) for chain in chains)};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
             "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(parity[c]) for c in range(CHAINS)) + "};",
             "",
             "task automatic check_stages(input int cycle);"]
    for chain, members in enumerate(chains):
        for position, name in enumerate(members, 1):
            if name not in names:
                fail(f"chain {chain} position {position - 1}: {name} is not in {netlist}")
            if position <= PROBED_ENDS or position > len(members) - PROBED_ENDS or position % PROBE_STEP == 0:
                lines.append(f"  check_stage({chain}, {position}, dut.\\{name} .QN, \"{name}\", cycle);")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def shift_period():
    with open(ROOT / "signoff/romblon.limits.toml", "rb") as limits:
        clocks = tomllib.load(limits)["timing"]["clock"]
    for clock in clocks:
        if "shift" in clock.get("modes", []):
            return clock["period_ns"]
    fail("the limits give no clock for mode shift")


def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of the stitched netlist.")
    parser.add_argument("--netlist", help="stitched netlist (default: the flow's 6_final.v, else one written from 6_final.odb)")
    parser.add_argument("--odb", help="database to write the netlist from, in place of the flow's netlist")
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"), help="chain description")
    parser.add_argument("--parity", help="chain parity (default: scan_parity.txt beside the description)")
    parser.add_argument("--out", default=str(ROOT / "build/scan_shift"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlist = final_netlist(arguments, out)
    if not netlist.exists():
        fail(f"{netlist} is missing")
    text = netlist.read_text()
    masters = instances(text)
    flops, spares = scan_flops(masters)
    if not flops:
        fail(f"{netlist} holds no scan flop")

    chains = read_chains(Path(arguments.chains))
    parity = read_parity(Path(arguments.parity or Path(arguments.chains).with_name("scan_parity.txt")), chains)
    described = sum(len(chain) for chain in chains)
    print(f"SCAN netlist {netlist}, {len(flops)} scan flops and {len(spares)} spare flops; "
          f"{arguments.chains}: {CHAINS} chains, {described} stages")
    (out / "scan_chains.svh").write_text(chain_header(chains, parity, flops, arguments.chains, netlist))
    cells = cell_models(masters, out)

    # BUILD
    binary = out / "obj/Vscan_shift_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-j", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "--Mdir", str(out / "obj"), f"+incdir+{out}",
               str(cells), *map(str, MODELS), str(netlist), str(BENCH)]
    result = run(command, out / "build.log", 3600)
    if result.returncode != 0 or not binary.exists():
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line)[:3000])
        fail(f"the bench did not build (see {out / 'build.log'})")

    # SHIFT
    result = run([str(binary), f"+period_ns={shift_period()}"], out / "run.log", 1200, cwd=ROOT)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or not lines[-1].startswith("SCAN PASS"):
        fail(f"see {out / 'run.log'}")


if __name__ == "__main__":
    main()
