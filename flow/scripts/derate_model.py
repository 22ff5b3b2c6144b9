#!/usr/bin/env python3
import re
import sys
from pathlib import Path

HEADER = ("/* Written by flow/scripts/views_liberty.tcl and flow/scripts/derate_model.py from the routed database."
          " {arcs} clock to output, for read_liberty -{side}. */")
CONSTRAINTS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAYS = ("rising_edge", "falling_edge")
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
LEFT_ALONE = ("min_clock_tree_path", "max_clock_tree_path")


def stop(message):
    sys.exit(f"derate_model.py: {message}")


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", line)]


# Linear in the load, and beyond the ends along the end segments, as the
# timer reads a table.
def interpolate(loads, values, load):
    at = 1
    while at < len(loads) - 1 and loads[at] < load:
        at += 1
    low, high = loads[at - 1], loads[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


# A check is moved by the figure of its port and edge. A delay table is
# moved so that it gives the derated arrival at the port's own load.
def shifted(lines, pin, arc, figures, loads):
    result = []
    table = None
    index = None
    for line in lines:
        header = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if header:
            table = header.group(1)
            index = None
        if table in EDGES and "index_1(" in line:
            index = numbers(line)
        if table in EDGES and "values(" in line:
            key = (pin, EDGES[table], arc)
            if key not in figures:
                stop(f"no derate figure for {pin} {EDGES[table]} {arc}")
            offset = figures[key]
            if arc in ("late", "early"):
                if index is None or pin not in loads:
                    stop(f"{pin} has no load or no table index")
                offset -= interpolate(index, numbers(line), loads[pin])
            line = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + offset:.5f}", line)
        result.append(line)
    return result


def derated(lines, figures, loads, side):
    result = [HEADER.format(arcs="Late" if side == "max" else "Early", side=side)]
    pin = None
    outputs = False
    index = 0
    moved = 0
    while index < len(lines):
        line = lines[index]
        opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if opened:
            pin = opened.group(1)
        if side == "min" and line.startswith("library ("):
            line = line.replace(") {", "_early) {")
        # The arrivals that the tables are fitted to hold the block's own
        # net at an output, and the timer would add a pin's capacitance to
        # its net again, so an output pin is given none.
        if re.match(r"\s*direction\s*:\s*output;", line):
            outputs = True
        elif re.match(r"\s*direction\s*:", line):
            outputs = False
        if outputs and re.match(r"\s*capacitance\s*:", line):
            line = re.sub(r":\s*[-\d.]+", ": 0.0000", line)
        if not re.match(r"\s*timing\(\)\s*\{", line):
            result.append(line)
            index += 1
            continue

        # One timing group, to its closing brace.
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        kind = re.search(r"timing_type\s*:\s*(\w+)", "\n".join(group))
        kind = kind.group(1) if kind else "combinational"
        if kind in CONSTRAINTS:
            result += shifted(group, pin, CONSTRAINTS[kind], figures, loads)
        elif kind in DELAYS:
            result += shifted(group, pin, "late" if side == "max" else "early", figures, loads)
        elif kind in LEFT_ALONE:
            result += group
            continue
        else:
            stop(f"{pin} has a {kind} arc, which has no derate figure")
        moved += 1
    if not moved:
        stop("the model has no arc to move")
    return result, moved


def main():
    nominal, table, constraints, late, early = sys.argv[1:6]
    figures = {}
    for line in Path(table).read_text().splitlines()[1:]:
        port, edge, arc, value = line.split("\t")
        figures[(port, edge, arc)] = float(value)
    loads = {port: float(value) for value, port in
             re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", Path(constraints).read_text(), re.M)}

    lines = Path(nominal).read_text().splitlines()
    for side, output in (("max", late), ("min", early)):
        result, moved = derated(lines, figures, loads, side)
        Path(output).write_text("\n".join(result) + "\n")
        print(f"{output}: {moved} arcs moved by their derate figures")


if __name__ == "__main__":
    main()
