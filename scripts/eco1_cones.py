#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("gold", type=Path, help="flat netlist of the patched RTL")
parser.add_argument("gate", type=Path, help="flat netlist of the layout")
parser.add_argument("output", type=Path, help="Verilog of both cones, modules gold and gate")
parser.add_argument("registers", nargs="+", help="register instances whose D cones are compared")
arguments = parser.parse_args()

# A cone ends at a register, a clock gate or a macro, whose outputs then
# become inputs of the cone.
STOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CONSTANTS = {"1'b0": "1'b0", "1'b1": "1'b1"}

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Cells of a flat netlist: master, name and pins, and the alias of each
# net joined by an assign.
def read_netlist(path):
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", text, re.M | re.S):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body) if net}
        cells[name_of(instance)] = (master, pins)
    aliases = {name_of(left): name_of(right)
               for left, right in re.findall(r"assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", text)}
    return cells, aliases


def resolve(net, aliases):
    while net in aliases:
        net = aliases[net]
    return net


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("rd_out"))


# The cone of each register's D pin, as cells kept with their masters
# and the cut points that feed it: register outputs by instance and pin,
# and ports by name.
def cone(path, registers):
    cells, aliases = read_netlist(path)
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[resolve(net, aliases)] = (instance, pin)
    kept = {}
    cuts = {}
    work = []
    for register in registers:
        if register not in cells:
            raise SystemExit(f"FAIL {path}: no register {register}")
        work.append(resolve(cells[register][1]["D"], aliases))
    ends = list(work)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            cuts[net] = net if net not in CONSTANTS else CONSTANTS[net]
            continue
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if STOP.match(master):
            cuts[net] = f"{instance}/{pin}"
            continue
        kept[instance] = (master, {pin: resolve(other, aliases) for pin, other in pins.items()})
        for other_pin, other in pins.items():
            if not is_output(master, other_pin):
                work.append(resolve(other, aliases))
    return kept, cuts, ends, drivers


def port(name):
    return "cut_" + re.sub(r"\W", "_", name)


gold = cone(arguments.gold, arguments.registers)
gate = cone(arguments.gate, arguments.registers)
inputs = sorted((set(gold[1].values()) | set(gate[1].values())) - set(CONSTANTS))
lines = []
for module, (kept, cuts, ends, drivers) in (("gold", gold), ("gate", gate)):
    outputs = [f"d{index}" for index in range(len(ends))]
    lines.append(f"module {module} ({', '.join([port(name) for name in inputs] + outputs)});")
    lines.extend(f"  input {port(name)};" for name in inputs)
    lines.extend(f"  output {name};" for name in outputs)
    nets = {}
    for instance, (master, pins) in kept.items():
        for net in pins.values():
            nets.setdefault(net, f"n{len(nets)}")
    for net in ends:
        nets.setdefault(net, f"n{len(nets)}")
    lines.extend(f"  wire {wire};" for wire in nets.values())
    for net, cut in cuts.items():
        lines.append(f"  assign {nets[net]} = {cut if cut in CONSTANTS else port(cut)};")
    for index, net in enumerate(ends):
        lines.append(f"  assign d{index} = {nets[net]};")
    for number, (instance, (master, pins)) in enumerate(sorted(kept.items())):
        connections = ", ".join(f".{pin}({nets[net]})" for pin, net in pins.items() if net in nets)
        lines.append(f"  {master} cell{number} ({connections});")
    lines.append("endmodule")
    print(f"{module}: {len(kept)} cells, {len(cuts)} inputs to the cones")
arguments.output.write_text("\n".join(lines) + "\n")
print(f"{len(inputs)} inputs in all, {len(set(gold[1].values()) ^ set(gate[1].values()))} used by one netlist only")
