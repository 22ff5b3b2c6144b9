#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
PYTHON_EXE = os.environ.get("PYTHON_EXE", "python3")

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "TT", "FF")
SIGNOFF_CORNERS = ("SS", "FF")
TIME_LIMIT = 600
WORKERS = 3
DRIVER_LIBRARY = "INVBUF_RVT"

# Every input driven, the clocks too, and every output loaded: as the
# specification gives it, a weaker driver with twice the load, and ideal
# edges with no load.
CASES = {
    "spec": ("BUFx2_ASAP7_75t_R", 4.0),
    "slow": ("HB1xp67_ASAP7_75t_R", 8.0),
    "fast": (None, 0.0),
}

# A model may read at most this much better than the flat netlist, and
# at most this much more than its ceiling worse. The flat netlist must
# equal the sign-off run within the last figure.
TOLERANCE_PS = 0.5
SIGNOFF_MATCH_PS = 0.5

EDGES = {
    "west": ("pix_in_",),
    "east": ("pix_out_",),
    "north": ("ring_in_", "ring_out_", "ring_clk", "ring_rst_n"),
    "south": ("core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"),
}
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYER = "M9"

GROUPS = (
    ("pix_in_data", r"pix_in_data\["),
    ("pix_in_valid/sof/eol", r"pix_in_(valid|sof|eol)$"),
    ("pix_in_ready", r"pix_in_ready$"),
    ("pix_out_data", r"pix_out_data\["),
    ("pix_out_valid/sof/eol", r"pix_out_(valid|sof|eol)$"),
    ("pix_out_ready", r"pix_out_ready$"),
    ("ring_in_data/frame", r"ring_in_"),
    ("ring_out_data/frame", r"ring_out_"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
        return None


def run(command, environment=None, label=""):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT,
                                env={**os.environ, **(environment or {})})
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{label}: {error}")
        return None
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\[?(ERROR|Error)", line)]
    if result.returncode or errors:
        fail(f"{label} stopped (exit {result.returncode}): " + " | ".join((errors or result.stderr.splitlines())[-3:]))
        return None
    return result.stdout


# PORTS OF THE NETLIST
def netlist_ports(text):
    module = re.search(r"^module romblon\b(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        fail("the netlist has no module romblon")
        return {}
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module.group(1), re.M):
        if high:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail("the netlist's module romblon has no ports")
    return ports


def edge_of(port):
    for edge, prefixes in EDGES.items():
        if port.startswith(prefixes):
            return edge
    return None


# FILES
def check_files(views):
    for name in ["romblon.gds", "romblon.v", "romblon_supply.v", "romblon.lef", "romblon.spef",
                 *[f"romblon_{mode}.sdc" for mode in MODES],
                 *[f"romblon_func_{corner}{twin}.lib" for corner in CORNERS for twin in ("", "_early")]]:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    supply = read(views / "romblon_supply.v") or ""
    if not re.search(r"\binout\s+VDD\s*;", supply) or not re.search(r"\binout\s+VSS\s*;", supply):
        fail("romblon_supply.v has no VDD and VSS ports")

    path = views / "romblon.spef"
    if path.is_file() and not path.read_bytes()[:64].startswith(b"*SPEF"):
        fail(f"{path} is not SPEF")

    for mode in MODES:
        text = read(views / f"romblon_{mode}.sdc")
        if text is None:
            continue
        if re.search(r"^\s*source\b", text, re.M):
            fail(f"romblon_{mode}.sdc sources another file")
        for match in re.finditer(r"(?<![\w\]}])/(opt|usr|home|work|var|tmp)/\S*", text):
            fail(f"romblon_{mode}.sdc names the path {match.group(0)}")
        if re.search(r"(?:^|[\s\[{])\$[A-Za-z_:]|\[expr\b|^\s*set\s+\w+\s", text, re.M):
            fail(f"romblon_{mode}.sdc has a variable or an expression where a number belongs")
        if "create_clock" not in text or "set_input_delay" not in text:
            fail(f"romblon_{mode}.sdc has no clock or no input delay")

    for name, mark in [("romblon.lef", "# Written by flow/scripts/"),
                       *[(f"romblon_func_{corner}{twin}.lib", "/* Written by flow/scripts/")
                         for corner in CORNERS for twin in ("", "_early")]]:
        text = read(views / name)
        if text is not None and not text.startswith(mark):
            fail(f"{name} does not say which script made it")


# GDS READ-BACK
GDS_SCRIPT = """
import json, sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cell()
box = top.dbbox()
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.append([shape.text_string, info.layer, info.datatype])
print(json.dumps({"tops": tops, "width": box.width(), "height": box.height(), "left": box.left,
                  "bottom": box.bottom, "labels": labels}))
"""


def check_gds(views, ports, size):
    output = run([PYTHON_EXE, "-c", GDS_SCRIPT, str(views / "romblon.gds")], label="GDS read-back")
    if output is None:
        return
    try:
        gds = json.loads(output.strip().splitlines()[-1])
    except (ValueError, IndexError):
        fail("GDS read-back printed no result")
        return
    print(f"GDS: top cell {', '.join(gds['tops'])}, {gds['width']:.3f} x {gds['height']:.3f} um "
          f"from ({gds['left']:.3f}, {gds['bottom']:.3f}), {len(gds['labels'])} labels")
    if gds["tops"] != ["romblon"]:
        fail(f"GDS top cells are {gds['tops']}, not romblon alone")
    if size and (abs(gds["width"] - size[0]) > 0.001 or abs(gds["height"] - size[1]) > 0.001):
        fail(f"GDS is {gds['width']} x {gds['height']} um and the LEF {size[0]} x {size[1]} um")
    labelled = {text for text, _, _ in gds["labels"]}
    signal = set(ports)
    missing = sorted(signal - labelled)
    extra = sorted(labelled - signal - {"VDD", "VSS"})
    print(f"GDS: {len(signal & labelled)} of {len(signal)} signal ports labelled, "
          f"supplies {' '.join(sorted(labelled & {'VDD', 'VSS'})) or 'none'}")
    if missing:
        fail(f"GDS has no label for {len(missing)} ports ({', '.join(missing[:4])})")
    if extra:
        fail(f"GDS has labels that are no port ({', '.join(extra[:4])})")
    if not {"VDD", "VSS"} <= labelled:
        fail("GDS has no VDD or VSS label")


# ABSTRACT AS READ BY OPENROAD
def check_abstract(path, ports):
    text = read(path)
    if text is None:
        return None
    size = None
    pins = {}
    obstructions = set()
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], fields[3], *map(float, fields[4:8])))
        elif fields[0] == "obstruction":
            obstructions.add(fields[1])
    if size is None:
        fail("OpenROAD read no size of the abstract")
        return None
    width, height = size
    print(f"LEF: {width} x {height} um, {len(pins)} pins, obstructions on {' '.join(sorted(obstructions))}")

    counts = {}
    for port, direction in ports.items():
        edge = edge_of(port)
        shapes = pins.get(port)
        if not shapes:
            fail(f"LEF has no pin {port}")
            continue
        for _, layer, left, bottom, right, top in shapes:
            touched = {"west": left <= 0.0005, "east": right >= width - 0.0005,
                       "south": bottom <= 0.0005, "north": top >= height - 0.0005}
            if not touched.get(edge) or layer != PIN_LAYERS[edge]:
                fail(f"LEF pin {port} is on {layer} at ({left}, {bottom}), not on {PIN_LAYERS[edge]} at the {edge} edge")
        counts[(edge, shapes[0][1])] = counts.get((edge, shapes[0][1]), 0) + 1
    print("LEF pins: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))
    unknown = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if unknown:
        fail(f"LEF has pins that are no port ({', '.join(unknown[:4])})")

    for supply, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(supply, [])
        layers = {layer for _, layer, *_ in shapes}
        if not shapes or layers != {SUPPLY_LAYER} or {use for use, *_ in shapes} != {kind}:
            fail(f"LEF supply pin {supply} is {kind} on {SUPPLY_LAYER} only, found {sorted(layers) or 'nothing'}")
        else:
            print(f"LEF: {supply} {kind} with {len(shapes)} shapes on {SUPPLY_LAYER}")
    for layer in [f"M{index}" for index in range(1, 10)]:
        if layer not in obstructions:
            fail(f"LEF has no obstruction on {layer}")
    return size


# TOP-LEVEL CONSTRAINTS
# The block's own constraints with each budget moved by the arrival at
# its reference pin, so that the same numbers serve the flat netlist and
# the model. The model's top keeps only what names a port.
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*?)"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? (\[get_ports \{[^}]+\}\])\s*$")
KEPT = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis .*get_ports)")
DROPPED = re.compile(r"^(current_design|set_driving_cell|set_load|set_input_transition)")


def top_constraints(sdc_text, reference, case, flat):
    driver, load = CASES[case]
    lines = []
    delays = 0
    for line in sdc_text.replace("\\\n", " ").splitlines():
        match = DELAY.match(line)
        if match:
            command, value, clock, flags, port = match.groups()
            if clock not in reference:
                fail(f"no reference arrival of {clock}")
                return None
            sides = [side for side in ("min", "max") if f"-{side} " in flags + " "] or ["min", "max"]
            for side in sides:
                arrival = reference[clock][side]
                delay = float(value) + (arrival if command == "set_input_delay" else -arrival)
                lines.append(f"{command} {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {port}")
                delays += 1
        elif KEPT.match(line) or (flat and line.strip() and not DROPPED.match(line)):
            lines.append(line)
    if not delays:
        fail("the block's SDC gave no port delay for the top")
        return None
    if driver:
        lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]")
    else:
        lines.append("set_input_transition 0 [all_inputs]")
    lines.append(f"set_load -pin_load {load} [all_outputs]")
    return "\n".join(lines) + "\n"


FIGURES = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_slacks(path):
    ports, _ = block_figures(path, references=False)
    return ports


def signoff_slacks(path):
    text = read(path)
    if text is None:
        return {}
    ports = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) != 7:
            continue
        side, role, at_port, value, end, start = fields[1:]
        if role not in ("setup", "hold", "output setup", "output hold"):
            continue
        port = end if at_port == "1" else start
        if not re.match(r"(pix_|ring_in_|ring_out_|scan_in|scan_out)", port):
            continue
        index = 0 if side == "max" else 1
        figures = ports.setdefault(port, [None, None])
        figures[index] = float(value) * 1000 if figures[index] is None else min(figures[index], float(value) * 1000)
    if not ports:
        fail(f"{path} has no port slack")
    return {port: tuple(figures) for port, figures in ports.items()}


def block_figures(path, references=True):
    text = read(path)
    if text is None:
        return {}, {}
    reference = {}
    ports = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            reference[fields[1]] = {"pin": fields[2], "min": float(fields[3]), "max": float(fields[4])}
        elif fields[0] == "port" and len(fields) == 2 + len(FIGURES):
            ports[fields[1]] = tuple(None if value == "none" else float(value) for value in fields[2:])
        else:
            fail(f"{path}: unread line '{line}'")
    if not ports or (references and set(reference) != {"core_clk", "ring_clk"}):
        fail(f"{path} lacks reference arrivals or ports")
    return ports, reference


# The worst of the two edges, as the sign-off run reports a port.
def worst_edges(ports):
    worst = {}
    for port, figures in ports.items():
        pairs = [[value for value in figures[start:start + 2] if value is not None] for start in (0, 2)]
        worst[port] = tuple(min(values) if values else None for values in pairs)
    return worst


def read_ceilings(path):
    text = read(path)
    ceilings = {}
    for line in (text or "").splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: unread line '{line}'")
            continue
        ceilings[(fields[0], fields[1], fields[2])] = float(fields[3])
    if text is not None and not ceilings:
        fail(f"{path} has no ceiling")
    return ceilings


# One-sided: the model may read no better than the flat netlist, beyond
# the tolerance, and no worse than the ceiling of its entry.
def compare_model(title, model, flat, ceilings):
    print(f"\n{title}")
    print(f"{'ports':22} {'n':>3} | {'model setup':>11} {'flat setup':>11} | {'model hold':>11} {'flat hold':>11} | "
          f"{'better':>6} | {'worse':>11} | {'ceiling':>11}")
    compared = 0
    optimistic = []
    pessimistic = []
    summary = {}
    for group, pattern in GROUPS:
        ports = [port for port in flat if re.match(pattern, port)]
        if not ports:
            fail(f"{title}: no {group} port")
            continue
        low = {side: [None, None] for side in ("setup", "hold")}
        better = 0.0
        worse = {"setup": 0.0, "hold": 0.0}
        ceiling = {"setup": 0.0, "hold": 0.0}
        count = 0
        for port in ports:
            if port not in model:
                fail(f"{title}: {port} is missing from the model's read-back")
                continue
            count += 1
            for index, name in enumerate(FIGURES):
                mine, theirs = model[port][index], flat[port][index]
                if (mine is None) != (theirs is None):
                    fail(f"{title}: {port} {name} is timed on one side only")
                    continue
                if mine is None:
                    continue
                check, edge = name.split()
                low[check][0] = mine if low[check][0] is None else min(low[check][0], mine)
                low[check][1] = theirs if low[check][1] is None else min(low[check][1], theirs)
                bound = ceilings.get((port, edge, check))
                if bound is None:
                    fail(f"{title}: {port} {name} has no ceiling")
                    continue
                better = max(better, mine - theirs)
                worse[check] = max(worse[check], theirs - mine)
                ceiling[check] = max(ceiling[check], bound)
                if mine - theirs > TOLERANCE_PS:
                    optimistic.append((mine - theirs, f"{port} {name} {mine:.2f} ps against {theirs:.2f} ps"))
                if theirs - mine > bound + TOLERANCE_PS:
                    pessimistic.append((theirs - mine - bound, f"{port} {name} {mine:.2f} ps against {theirs:.2f} ps, "
                                                               f"ceiling {bound:.2f} ps"))
        compared += count
        summary[group] = (worse, ceiling)
        shown = [f"{value:11.2f}" if value is not None else f"{'-':>11}" for check in ("setup", "hold") for value in low[check]]
        print(f"{group:22} {count:3d} | {shown[0]} {shown[1]} | {shown[2]} {shown[3]} | {better:6.2f} | "
              f"{worse['setup']:5.1f} {worse['hold']:5.1f} | {ceiling['setup']:5.1f} {ceiling['hold']:5.1f}")
    print(f"{compared} ports compared, better than flat by at most {TOLERANCE_PS} ps, worse by at most the ceiling "
          f"and {TOLERANCE_PS} ps")
    if not compared:
        fail(f"{title}: nothing compared")
    if optimistic:
        optimistic.sort(reverse=True)
        fail(f"{title}: {len(optimistic)} figures read better than flat by more than {TOLERANCE_PS} ps, "
             f"the largest {optimistic[0][1]}")
    if pessimistic:
        pessimistic.sort(reverse=True)
        fail(f"{title}: {len(pessimistic)} figures read worse than flat by more than their ceiling, "
             f"the largest {pessimistic[0][1]}")
    return summary


# Two-sided, for the flat netlist against the block as sign-off times it.
def compare(title, left_name, left, right_name, right, tolerance):
    names = FIGURES if len(next(iter(left.values()), ())) == len(FIGURES) else ("setup", "hold")
    print(f"\n{title}")
    compared = 0
    worst = 0.0
    misses = []
    for port in sorted(left):
        if port not in right:
            continue
        compared += 1
        for index, name in enumerate(names):
            mine, theirs = left[port][index], right[port][index]
            if (mine is None) != (theirs is None):
                fail(f"{title}: {port} {name} is timed on one side only")
                continue
            if mine is None:
                continue
            worst = max(worst, abs(mine - theirs))
            if abs(mine - theirs) > tolerance:
                misses.append((abs(mine - theirs), f"{port} {name} {left_name} {mine:.2f} ps, {right_name} {theirs:.2f} ps"))
    print(f"{compared} ports compared, largest difference {worst:.2f} ps (tolerance {tolerance} ps)")
    if not compared:
        fail(f"{title}: nothing compared")
    if misses:
        misses.sort(reverse=True)
        fail(f"{title}: {len(misses)} figures differ by more than {tolerance} ps, the largest {misses[0][1]}")


# SESSIONS
# Every session is one single-threaded tool run, a few at a time.
def session(tool, script, environment, label, out):
    Path(out).unlink(missing_ok=True)
    run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", script], environment, label)
    return read_slacks(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", help="a sign-off run's folder, whose port slacks the block's own must equal")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    model_dir = views / "model"
    work = views / "readback"
    work.mkdir(parents=True, exist_ok=True)

    check_files(views)
    ports = netlist_ports(read(views / "romblon.v") or "")
    print(f"netlist: {len(ports)} signal ports")
    sdc = read(views / "romblon_func.sdc") or ""

    # TOP-LEVEL CONSTRAINTS BY CORNER AND CASE
    # The reference arrivals are those of the block as sign-off times it.
    blocks = {}
    jobs = []
    for corner in CORNERS:
        block, reference = block_figures(model_dir / f"romblon_func_{corner}_signoff.tsv")
        blocks[corner] = block
        libraries = (read(model_dir / f"romblon_{corner}_libraries.txt") or "").split()
        drivers = " ".join(path for path in libraries if DRIVER_LIBRARY in Path(path).name)
        if not drivers:
            fail(f"{corner}: no Liberty file of the drivers among the corner's libraries")
        liberty = (views / f"romblon_func_{corner}.lib", views / f"romblon_func_{corner}_early.lib")
        for case in CASES:
            for flat in (True, False):
                constraints = top_constraints(sdc, reference, case, flat)
                if constraints is None:
                    continue
                name = f"{'flat' if flat else 'model'}_{corner}_{case}"
                (work / f"{name}.sdc").write_text(constraints)
                common = {"TOP_SDC": str(work / f"{name}.sdc")}
                if flat:
                    environment = {**common, "LIBERTY_LIST": str(model_dir / f"romblon_{corner}_libraries.txt"),
                                   "BLOCK_NETLIST": str(views / "romblon.v"), "BLOCK_SPEF": str(views / "romblon.spef"),
                                   "SLACK_OUT": str(work / f"{name}.tsv")}
                    jobs.append((("flat", corner, case), "sta", "tests/views/readback_flat.tcl", environment,
                                 f"flat netlist at {corner}, {case}", environment["SLACK_OUT"]))
                    continue
                for tool in ("openroad", "sta"):
                    environment = {**common, "LIBERTY_MAX": str(liberty[0]), "LIBERTY_MIN": str(liberty[1]),
                                   "LIBERTY": drivers,
                                   "SLACK_OUT": str(work / f"{name}_{tool}.tsv"), "TECH_LEF": str(TECH_LEF),
                                   "BLOCK_LEF": str(views / "romblon.lef"),
                                   "ABSTRACT_OUT": str(work / f"abstract_{corner}_{case}.tsv")}
                    jobs.append(((tool, corner, case), tool, f"tests/views/readback_{tool}.tcl", environment,
                                 f"{'OpenROAD' if tool == 'openroad' else 'OpenSTA'} read-back at {corner}, {case}",
                                 environment["SLACK_OUT"]))

    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        results = dict(zip([job[0] for job in jobs], pool.map(lambda job: session(*job[1:]), jobs)))

    size = check_abstract(work / f"abstract_{CORNERS[0]}_spec.tsv", ports)

    # MODEL AGAINST THE FLAT NETLIST
    pessimism = {}
    for corner in CORNERS:
        ceilings = read_ceilings(model_dir / f"romblon_func_{corner}_ceilings.tsv")
        for case in CASES:
            model, flat = results.get(("sta", corner, case), {}), results.get(("flat", corner, case), {})
            if results.get(("openroad", corner, case), {}) != model:
                fail(f"OpenROAD and OpenSTA read different slacks at {corner}, {case}")
            if not model or not flat:
                fail(f"{corner}, {case}: a read-back gave no slack")
                continue
            driver, load = CASES[case]
            pessimism[(corner, case)] = compare_model(
                f"{corner}, {case} ({driver or 'ideal edges'}, {load:g} fF): model against the flat netlist, slack in ps",
                model, flat, ceilings)
        if ("flat", corner, "spec") in results:
            compare(f"{corner}: the flat netlist in the specification's setting against the block as sign-off times it",
                    "flat", results[("flat", corner, "spec")], "block", blocks[corner], SIGNOFF_MATCH_PS)

    # PESSIMISM BY GROUP
    # Setup and hold, each the largest of the group, and the ceilings.
    print("\nLargest pessimism of the model, setup/hold, by port group, corner and case (ps)")
    print(f"{'ports':22} | " + " | ".join(f"{corner} {case:6}" for corner in CORNERS for case in CASES)
          + " | " + " | ".join(f"{corner} ceiling" for corner in CORNERS))
    for group, _ in GROUPS:
        cells = [pessimism.get((corner, case), {}).get(group) for corner in CORNERS for case in CASES]
        ceilings = [next((pessimism[(corner, case)][group][1] for case in CASES
                          if group in pessimism.get((corner, case), {})), None) for corner in CORNERS]
        print(f"{group:22} | " + " | ".join(f"{cell[0]['setup']:4.1f}/{cell[0]['hold']:4.1f}" if cell else f"{'-':>9}"
                                           for cell in cells)
              + " | " + " | ".join(f"{cell['setup']:4.1f}/{cell['hold']:4.1f}" if cell else f"{'-':>10}" for cell in ceilings))

    # BLOCK AGAINST THE SIGN-OFF RUN
    if arguments.signoff:
        for corner in SIGNOFF_CORNERS:
            signoff = signoff_slacks(Path(arguments.signoff) / "timing/func" / corner / "sta.tsv")
            compare(f"{corner}: the block against the sign-off run", "block", worst_edges(blocks[corner]), "signoff",
                    signoff, SIGNOFF_MATCH_PS)

    check_gds(views, ports, size)

    if failures:
        print(f"\nVIEWS FAIL: {len(failures)} problems, the first: {failures[0]}")
        return 1
    print("\nVIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
