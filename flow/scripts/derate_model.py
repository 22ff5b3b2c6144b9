#!/usr/bin/env python3
import re
import sys
from pathlib import Path

HEADER = ("/* Written by flow/scripts/views_liberty.tcl and flow/scripts/derate_model.py from the routed database."
          " {arcs} clock to output, for read_liberty -{side}. Setup checks of the early session, hold checks"
          " of the late one. */")
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAYS = ("rising_edge", "falling_edge")
TREE = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
NUMBER = r"-?\d+\.\d+(?:e-?\d+)?"


def stop(message):
    sys.exit(f"derate_model.py: {message}")


def numbers(line):
    return [float(value) for value in re.findall(NUMBER, line)]


# Linear in the load, and beyond the ends along the end segments, as the
# timer reads a table.
def interpolate(loads, values, load):
    at = 1
    while at < len(loads) - 1 and loads[at] < load:
        at += 1
    low, high = loads[at - 1], loads[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


# SESSION FILES
def read_figures(path):
    checks = {}
    arrivals = {}
    for line in Path(path).read_text().splitlines()[1:]:
        port, edge, arc, load, value = line.split("\t")
        if arc in ("setup", "hold"):
            checks[(port, edge, arc)] = float(value)
        else:
            arrivals.setdefault((port, edge, arc), {})[float(load)] = float(value)
    if not checks or not arrivals:
        stop(f"{path} lacks input checks or output arrivals")
    return checks, arrivals


# The library as lines, with each timing group of a pin cut out and
# keyed by pin, type and related pin.
def read_model(path):
    skeleton = []
    groups = {}
    lines = Path(path).read_text().splitlines()
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        opened = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if opened:
            pin = opened.group(1)
        if not re.match(r"\s*timing\(\)\s*\{", line):
            skeleton.append(line)
            index += 1
            continue
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        text = "\n".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        key = (pin, kind.group(1) if kind else "combinational", related.group(1) if related else "")
        if key in groups:
            stop(f"{path} has two {key[1]} groups on {pin}")
        groups[key] = group
        skeleton.append(key)
    return skeleton, groups


# A check is moved by the derate figure of its port and edge. It must be
# scalar, since write_timing_model takes one edge rate a port.
def check_values(group, pin, arc, checks):
    values = {}
    table = None
    for line in group:
        header = re.match(r"\s*(\w+)\((\w*)\)\s*\{", line)
        if header:
            table = header.group(1)
            if table in EDGES and header.group(2) != "scalar":
                stop(f"{pin} has a {header.group(2)} {table}, where a scalar check was expected")
        if table in EDGES and "values(" in line:
            key = (pin, EDGES[table], arc)
            if key not in checks:
                stop(f"no derate figure for {pin} {EDGES[table]} {arc}")
            values[EDGES[table]] = numbers(line)[0] + checks[key]
    return values


def moved_check(group, values):
    result = []
    table = None
    for line in group:
        header = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if header:
            table = header.group(1)
        if table in EDGES and "values(" in line:
            line = re.sub(NUMBER, f"{values[EDGES[table]]:.5f}", line, count=1)
        result.append(line)
    return result


# Each clock to output table is mapped linearly onto itself so that it
# gives the derated arrival at both ends of the allowed load.
def fitted_delay(group, pin, arc, arrivals):
    result = []
    table = None
    index = None
    for line in group:
        header = re.match(r"\s*(\w+)\(\w*\)\s*\{", line)
        if header:
            table = header.group(1)
            index = None
        if table in EDGES and "index_1(" in line:
            index = numbers(line)
        if table in EDGES and "values(" in line:
            points = arrivals.get((pin, EDGES[table], arc))
            if index is None or not points or len(points) < 2:
                stop(f"{pin} {EDGES[table]} {arc} has no table index or too few arrivals")
            low, high = min(points), max(points)
            values = numbers(line)
            start, end = interpolate(index, values, low), interpolate(index, values, high)
            slope = (points[high] - points[low]) / (end - start)
            if not 0.5 < slope < 2.0:
                stop(f"{pin} {EDGES[table]} {arc}: the table's load slope is {slope:.3f} times the block's")
            line = re.sub(NUMBER, lambda number: f"{points[low] + slope * (float(number.group(0)) - start):.5f}", line)
        result.append(line)
    return result


def main():
    late_model, late_figures, early_model, early_figures, late_path, early_path, ceilings_path = sys.argv[1:8]
    sessions = {"late": (read_model(late_model), read_figures(late_figures)),
                "early": (read_model(early_model), read_figures(early_figures))}
    skeleton, _ = sessions["late"][0]

    # CHECKS AND THEIR CEILINGS
    # Setup checks come from the early session and hold checks from the
    # late one. The same check in the other session is where the allowed
    # ranges ease it most, so the difference bounds the pessimism.
    checks = {}
    ceilings = []
    for key in [key for key in skeleton if isinstance(key, tuple)]:
        pin, kind, _ = key
        if kind not in CHECKS:
            continue
        arc = CHECKS[kind]
        own, other = ("early", "late") if arc == "setup" else ("late", "early")
        values = {}
        for session in (own, other):
            (_, groups), (figures, _) = sessions[session]
            if key not in groups:
                stop(f"the {session} session has no {kind} check on {pin}")
            values[session] = check_values(groups[key], pin, arc, figures)
        checks[key] = moved_check(sessions[own][0][1][key], values[own])
        for edge, value in values[own].items():
            ceilings.append((pin, edge, arc, value - values[other][edge]))

    # For an output, each arrival of the late session against the same
    # arrival of the early one, at the same load.
    late_arrivals = sessions["late"][1][1]
    early_arrivals = sessions["early"][1][1]
    for (port, edge, arc), points in sorted(late_arrivals.items()):
        other = early_arrivals.get((port, edge, arc), {})
        if set(other) != set(points):
            stop(f"{port} {edge} {arc}: the sessions took the arrival at other loads")
        spread = max(points[load] - other[load] for load in points)
        ceilings.append((port, edge, "setup" if arc == "late" else "hold", spread))

    with open(ceilings_path, "w") as channel:
        channel.write("port\tedge\tcheck\tps\n")
        for port, edge, arc, spread in ceilings:
            channel.write(f"{port}\t{edge}\t{arc}\t{max(0.0, spread):.3f}\n")

    # LATE AND EARLY MODELS
    for side, arc, path in (("max", "late", late_path), ("min", "early", early_path)):
        (_, groups), (_, arrivals) = sessions[arc]
        result = [HEADER.format(arcs="Late" if side == "max" else "Early", side=side)]
        outputs = False
        delays = 0
        for item in skeleton:
            if isinstance(item, str):
                line = item
                if line.startswith("library ("):
                    line = f"library ({Path(path).stem}) {{"
                # The arrivals that the tables are fitted to hold the
                # block's own net at an output, and the timer would add a
                # pin's capacitance to its net again, so an output pin is
                # given none.
                if re.match(r"\s*direction\s*:\s*output;", line):
                    outputs = True
                elif re.match(r"\s*direction\s*:", line):
                    outputs = False
                if outputs and re.match(r"\s*capacitance\s*:", line):
                    line = re.sub(r":\s*[-\d.]+", ": 0.0000", line)
                result.append(line)
                continue
            pin, kind, _ = item
            if kind in CHECKS:
                result += checks[item]
            elif kind in DELAYS:
                if item not in groups:
                    stop(f"the {arc} session has no {kind} arc on {pin}")
                result += fitted_delay(groups[item], pin, arc, arrivals)
                delays += 1
            elif kind in TREE:
                result += sessions[TREE[kind]][0][1][item]
            else:
                stop(f"{pin} has a {kind} arc, which has no derate figure")
        if not checks or not delays:
            stop("the model has no check or no clock to output arc")
        Path(path).write_text("\n".join(result) + "\n")
        print(f"{path}: {len(checks)} checks and {delays} clock to output arcs moved by their derate figures")


if __name__ == "__main__":
    main()
