#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import scan_shift
from scan_shift import (CHAINS, RESULTS, ROOT, cell_models, final_netlist, instances, read_chains, read_parity, run,
                        scan_flops, shift_period)

BENCH = ROOT / "tb/scan_capture_tb.sv"
RAMS = ROOT / "tb/scan_capture_rams.sv"
MACROS = 16
PATTERNS = 16
JOBS = 4
SEED = 0x5CA9


def fail(message):
    print(f"SCAN CAPTURE FAIL {message}")
    sys.exit(1)


# The helpers taken from the shift test report through this script's own
# failure line, so that a failed capture test is never read as a shift one.
scan_shift.fail = fail


# CELL TABLES
# Each combinational cell becomes a UDP whose table gives a known output
# wherever every reading of its unknown inputs agrees. This simulates faster
# than the Liberty expressions, and no cell adds pessimism of its own.
OPERATION = re.compile(r"(\w+)\s*([&|^])\s*(\w+)")


def cell_value(net, levels, assigns):
    if net not in levels:
        expression = assigns[net].strip()
        if expression.startswith("~"):
            levels[net] = 1 - cell_value(expression[1:].strip(), levels, assigns)
        elif match := OPERATION.fullmatch(expression):
            first = cell_value(match.group(1), levels, assigns)
            second = cell_value(match.group(3), levels, assigns)
            levels[net] = {"&": first & second, "|": first | second, "^": first ^ second}[match.group(2)]
        elif re.fullmatch(r"\w+", expression):
            levels[net] = cell_value(expression, levels, assigns)
        else:
            fail(f"cannot read the cell expression '{expression}'")
    return levels[net]


def table_cells(cells, out):
    text = cells.read_text()
    modules = []
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule\b", text, re.S | re.M):
        name, ports, body = match.groups()
        inputs = re.findall(r"^\s*input\s+(\w+);", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+);", body, re.M)
        if "always" in body or "reg " in body or len(outputs) != 1 or not inputs:
            modules.append(match.group(0) + "\n")
            continue
        assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M))
        truth = {bits: cell_value(outputs[0], dict(zip(inputs, bits)), assigns)
                 for bits in itertools.product((0, 1), repeat=len(inputs))}
        rows = []
        for levels in itertools.product("01x", repeat=len(inputs)):
            readings = itertools.product(*[(0, 1) if level == "x" else (int(level),) for level in levels])
            values = {truth[reading] for reading in readings}
            if len(values) == 1:
                rows.append(f"    {' '.join(levels)} : {values.pop()};")
        pins = ", ".join(inputs)
        modules.append(f"primitive {name}_table ({outputs[0]}, {pins});\n  output {outputs[0]};\n  input {pins};\n"
                       "  table\n" + "\n".join(rows) + "\n  endtable\nendprimitive\n\n"
                       f"module {name} ({ports});\n  input {pins};\n  output {outputs[0]};\n"
                       f"  {name}_table u_table ({outputs[0]}, {pins});\nendmodule\n")
    tables = out / "table_cells.v"
    tables.write_text("`timescale 1ns/1ps\n" + "\n".join(modules))
    return tables


# STIMULUS
# A block of a job is LONGEST shift cycles and one capture cycle, and a
# last block of shift cycles unloads the last capture. Each SDFH stage
# inverts, so the bit shifted in at edge k of a block ends at position
# LONGEST - 1 - k, inverted once per stage that it passed.
def stimulus(chains, longest, patterns, generator):
    loaded = []
    lines = []
    for _ in range(patterns):
        values = [[generator.getrandbits(1) for _ in chain] for chain in chains]
        core_reset, ring_reset = generator.getrandbits(1), generator.getrandbits(1)
        loaded.append(values)
        for edge in range(longest):
            position = longest - 1 - edge
            bits = 0
            for chain in range(CHAINS):
                if position < len(chains[chain]):
                    bits |= (values[chain][position] ^ (position & 1)) << chain
            lines.append(f"1{core_reset}{ring_reset}{bits:08b}")
        lines.append(f"0{core_reset}{ring_reset}00000000")
    lines.extend(["11100000000"] * longest)
    return loaded, lines


# UNLOAD
# The sample before shift edge k of the next block shows the capture of
# position L - 1 - k, through k inversions, the last stage's own and the
# chain's parity.
def unload(rows, chains, parity, longest, patterns):
    captured = []
    unknown = 0
    for pattern in range(patterns):
        start = (pattern + 1) * (longest + 1)
        values = []
        for chain, members in enumerate(chains):
            length = len(members)
            stages = [0] * length
            for edge in range(length):
                level = rows[start + edge][CHAINS - 1 - chain]
                position = length - 1 - edge
                if level not in "01":
                    unknown += 1
                    stages[position] = None
                else:
                    stages[position] = int(level) ^ (edge & 1) ^ ((length - 1) & 1) ^ parity[chain]
            values.append(stages)
        captured.append(values)
    return captured, unknown


# The capture cycle's own sample shows the last stage as loaded.
def load_errors(rows, chains, parity, longest, loaded):
    errors = 0
    for pattern, values in enumerate(loaded):
        row = rows[pattern * (longest + 1) + longest]
        for chain, members in enumerate(chains):
            length = len(members)
            expected = values[chain][length - 1] ^ ((length - 1) & 1) ^ parity[chain]
            if row[CHAINS - 1 - chain] != str(expected):
                errors += 1
    return errors


# MACRO PINS
# A record is the chip enable, the write enable, the address and the write
# data, each most significant bit first.
def read_pins(path, patterns, macros):
    pins = {name: [None] * patterns for name in macros}
    edges = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "PINS" and len(fields) == 7:
            pattern = int(fields[1])
            name = macro_name(fields[2])
            if name not in pins or pattern >= patterns:
                fail(f"{path}:{number} names {name}, pattern {pattern}, which the test did not expect")
            enable, write, address, data = fields[3:]
            levels = [enable, write] + [address[len(address) - 1 - bit] for bit in range(len(address))] \
                + [data[len(data) - 1 - bit] for bit in range(len(data))]
            labels = ["ce_in", "we_in"] + [f"addr_in[{bit}]" for bit in range(len(address))] \
                + [f"wd_in[{bit}]" for bit in range(len(data))]
            pins[name][pattern] = dict(zip(labels, levels))
        elif fields and fields[0] == "CLOCK" and len(fields) == 3:
            edges[macro_name(fields[1])] = int(fields[2])
        elif fields:
            fail(f"{path}:{number} is not a pin record: {line.strip()}")
    for name, records in pins.items():
        if None in records:
            fail(f"{path} lacks the pins of {name} at pattern {records.index(None)}")
    return pins, edges


def macro_name(path):
    name = path.split("scan_capture_tb.dut.", 1)[-1]
    return name.lstrip("\\").strip()


# OBSERVATION
# Values over the patterns are packed into integers, bit p for pattern p,
# and a flop that captured an unknown bit is None. A pin is observed by a
# flop of its own wrapper that captures the pin, its inverse, or the pin
# folded with what a flop of the wrapper held before the capture edge. The
# wrapper folds the observe flops into the bypassed write data, so the read
# register captures the last form.
def observer(levels, wrapper, captured, loaded, mask):
    for flop in wrapper:
        if captured[flop] == levels:
            return flop, "equal"
        if captured[flop] == levels ^ mask:
            return flop, "inverted"
    partners = {}
    for flop in reversed(wrapper):
        partners[loaded[flop]] = (flop, "xor")
        partners[loaded[flop] ^ mask] = (flop, "xnor")
    for flop in wrapper:
        if captured[flop] is not None and captured[flop] ^ levels in partners:
            partner, relation = partners[captured[flop] ^ levels]
            return flop, f"{relation} with the loaded {partner}"
    return None, None


def packed(bits):
    if any(bit is None for bit in bits):
        return None
    return sum(bit << pattern for pattern, bit in enumerate(bits))


def chain_table(chains):
    first = max(len(chain[0]) for chain in chains)
    lines = [f"chain  scan_in     scan_out     length  {'first flop':<{first}}  last flop"]
    for chain, members in enumerate(chains):
        lines.append(f"{chain:>5}  scan_in[{chain}]  scan_out[{chain}]  {len(members):>6}  "
                     f"{members[0]:<{first}}  {members[-1]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Captures once between scan loads with unknown macro read data, "
                                     "and finds the flop that observes each macro input pin.")
    parser.add_argument("--netlist", help="stitched netlist (default: the flow's 6_final.v, else one written from 6_final.odb)")
    parser.add_argument("--odb", help="database to write the netlist from, in place of the flow's netlist")
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"), help="chain description")
    parser.add_argument("--parity", help="chain parity (default: scan_parity.txt beside the description)")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--jobs", type=int, default=JOBS, help="simulations run side by side, one thread each")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=str(ROOT / "build/scan_capture"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # NETLIST
    netlist = final_netlist(arguments, out)
    if not netlist.exists():
        fail(f"{netlist} is missing")
    masters = instances(netlist.read_text())
    flops, spares = scan_flops(masters)
    macros = sorted(name for master, entry in masters.items() if master.startswith("fakeram7_") for name in entry["names"])
    if len(macros) != MACROS:
        fail(f"{netlist} holds {len(macros)} SRAM macros, not {MACROS}")
    chains = read_chains(Path(arguments.chains))
    parity = read_parity(Path(arguments.parity or Path(arguments.chains).with_name("scan_parity.txt")), chains)
    place = {}
    for chain, members in enumerate(chains):
        for position, name in enumerate(members):
            if name not in flops:
                fail(f"chain {chain} position {position}: {name} is not a scan flop of {netlist}")
            place[name] = (chain, position)
    if len(place) != len(flops):
        fail(f"{len(flops) - len(place)} scan flops of {netlist} are on no chain")
    longest = max(len(chain) for chain in chains)

    table = chain_table(chains)
    (out / "chains.txt").write_text(table)
    print(table, end="")

    # BUILD
    cells = table_cells(cell_models(masters, out), out)
    program = out / "scan_capture.vvp"
    program.unlink(missing_ok=True)
    result = run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_capture_tb", str(cells), str(RAMS),
                  str(netlist), str(BENCH)], out / "build.log", 1200)
    if result.returncode != 0 or not program.exists():
        print("\n".join((result.stdout + result.stderr).splitlines()[:30]))
        fail(f"the bench did not build (see {out / 'build.log'})")
    built = time.monotonic()

    # CAPTURE
    # The patterns are shared out over the jobs, each with its own first
    # load from unknown chains and its own last unload.
    if arguments.patterns < 2 * arguments.jobs or arguments.jobs < 1:
        fail(f"{arguments.patterns} patterns cannot be shared over {arguments.jobs} jobs")
    generator = random.Random(arguments.seed)
    period = shift_period()
    jobs = []
    for job in range(arguments.jobs):
        count = arguments.patterns // arguments.jobs + (job < arguments.patterns % arguments.jobs)
        loaded, lines = stimulus(chains, longest, count, generator)
        (out / f"stimulus_{job}.txt").write_text("\n".join(lines) + "\n")
        command = ["vvp", "-n", str(program), f"+period_ns={period}", f"+stimulus={out / f'stimulus_{job}.txt'}",
                   f"+unload={out / f'unload_{job}.txt'}", f"+pins={out / f'pins_{job}.txt'}"]
        log = open(out / f"run_{job}.log", "w")
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        except FileNotFoundError:
            fail("vvp is not installed")
        jobs.append({"count": count, "loaded": loaded, "cycles": len(lines), "log": log, "process": process})
    for job, entry in enumerate(jobs):
        try:
            entry["process"].wait(timeout=3600)
        except subprocess.TimeoutExpired:
            for other in jobs:
                other["process"].kill()
            fail(f"job {job} did not finish within an hour")
        entry["log"].close()
        text = (out / f"run_{job}.log").read_text()
        if entry["process"].returncode != 0 or f"{entry['cycles']} cycles, {entry['count']} captures" not in text:
            fail(f"job {job} did not run its {entry['cycles']} cycles (see {out / f'run_{job}.log'})")
    simulated = time.monotonic()

    # RESULTS
    captured = {name: [] for name in flops}
    loaded = {name: [] for name in flops}
    pins = {name: [] for name in macros}
    unknown = 0
    unloaded = 0
    misloaded = 0
    clock_errors = []
    for job, entry in enumerate(jobs):
        rows = (out / f"unload_{job}.txt").read_text().split()
        if len(rows) != entry["cycles"] or any(len(row) != CHAINS for row in rows):
            fail(f"{out / f'unload_{job}.txt'} holds {len(rows)} samples, not {entry['cycles']} of {CHAINS} bits")
        values, count = unload(rows, chains, parity, longest, entry["count"])
        unknown += count
        unloaded += entry["count"] * len(flops)
        misloaded += load_errors(rows, chains, parity, longest, entry["loaded"])
        for pattern in range(entry["count"]):
            for name, (chain, position) in place.items():
                captured[name].append(values[pattern][chain][position])
                loaded[name].append(entry["loaded"][pattern][chain][position])
        records, edges = read_pins(out / f"pins_{job}.txt", entry["count"], macros)
        for name in macros:
            pins[name].extend(records[name])
            if edges.get(name) != entry["cycles"]:
                clock_errors.append(f"{name} clock pin saw {edges.get(name)} edges of {entry['cycles']} in job {job}")

    mask = (1 << arguments.patterns) - 1
    captured = {name: packed(bits) for name, bits in captured.items()}
    loaded = {name: packed(bits) for name, bits in loaded.items()}
    report = []
    summary = []
    missing = 0
    unknown_pins = 0
    for name in macros:
        wrapper_path = name.rsplit("/", 1)[0] + "/"
        wrapper = sorted(flop for flop in flops if flop.startswith(wrapper_path))
        labels = list(pins[name][0])
        observed = 0
        for label in labels:
            levels = [record[label] for record in pins[name]]
            if any(level not in "01" for level in levels):
                unknown_pins += 1
                report.append(f"{name} {label}: unknown at a capture")
                continue
            levels = packed([int(level) for level in levels])
            if levels in (0, mask):
                report.append(f"{name} {label}: held at {levels & 1} over every pattern")
                continue
            flop, relation = observer(levels, wrapper, captured, loaded, mask)
            if flop is None:
                report.append(f"{name} {label}: NOT OBSERVED by any flop of {wrapper_path}")
                continue
            observed += 1
            report.append(f"{name} {label}: {flop} ({relation})")
        missing += len(labels) - observed
        summary.append((name, len(labels), observed, len(wrapper)))
    (out / "observe.txt").write_text("\n".join(report) + "\n")

    lines = ["macro                               input pins  observed  wrapper flops"]
    for name, count, observed, wrapper_size in summary:
        lines.append(f"{name:<36}{count:>10}{observed:>10}{wrapper_size:>15}")
    (out / "macros.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for line in report:
        if "NOT OBSERVED" in line or "unknown" in line or "held at" in line:
            print(f"SCAN CAPTURE {line}")
    for line in clock_errors:
        print(f"SCAN CAPTURE {line}")
    unknown_flops = sorted(name for name, value in captured.items() if value is None)
    for name in unknown_flops[:10]:
        print(f"SCAN CAPTURE {name} captured an unknown bit")

    total = sum(count for _, count, _, _ in summary)
    print(f"SCAN CAPTURE build {built - started:.0f} s, simulation {simulated - built:.0f} s "
          f"({arguments.jobs} jobs, {sum(entry['cycles'] for entry in jobs)} cycles at {period} ns)")
    if unknown or missing or unknown_pins or misloaded or clock_errors:
        fail(f"{unknown} unknown bits in {unloaded} unloaded, {missing} of {total} macro input pins not observed, "
             f"{unknown_pins} pins unknown, {misloaded} chain loads wrong, {len(clock_errors)} macro clocks short")
    print(f"SCAN CAPTURE PASS {arguments.patterns} patterns, {total} of {total} input pins observed on {len(macros)} macros, "
          f"0 unknown bits in {unloaded} unloaded, {len(flops)} scan flops on {CHAINS} chains, {len(spares)} spare flops left out")


if __name__ == "__main__":
    main()
