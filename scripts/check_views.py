#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
DRIVER_LIBERTY = "lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
PYTHON_EXE = os.environ.get("PYTHON_EXE", "python3")

MODES = ("func", "mbist", "shift")
LIBERTY_CORNERS = ("SS", "TT", "FF")
TIMED_CORNERS = ("SS", "FF")
TIME_LIMIT = 600

# The model against the flat block under the constraints it was made from,
# the model as sign-off times the block, and the flat block against the
# sign-off run. The model sees no slew at its pins, which the drivers of
# the sign-off setting give, and which moved input setup by up to 7.9 ps.
MODEL_TOLERANCE_PS = 2.0
SIGNOFF_TOLERANCE_PS = 10.0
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
    for name in ["romblon.gds", "romblon.v", "romblon_supply.v", "romblon.lef",
                 *[f"romblon_{corner}.spef" for corner in LIBERTY_CORNERS],
                 *[f"romblon_{mode}.sdc" for mode in MODES],
                 *[f"romblon_func_{corner}{twin}.lib" for corner in LIBERTY_CORNERS for twin in ("", "_early")]]:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    supply = read(views / "romblon_supply.v") or ""
    if not re.search(r"\binout\s+VDD\s*;", supply) or not re.search(r"\binout\s+VSS\s*;", supply):
        fail("romblon_supply.v has no VDD and VSS ports")

    for corner in LIBERTY_CORNERS:
        path = views / f"romblon_{corner}.spef"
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
                         for corner in LIBERTY_CORNERS for twin in ("", "_early")]]:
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
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*)"
                   r"\[get_ports \{([^}]+)\}\]\s*$")
KEPT = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load .*get_ports"
                  r"|set_case_analysis .*get_ports)")


def top_constraints(sdc_text, drivers, reference=None):
    lines = []
    delays = 0
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", sdc_text, re.M))
    for line in sdc_text.replace("\\\n", " ").splitlines():
        driven = re.search(r"\[get_ports \{(\S+)\}\]", line)
        if KEPT.match(line) or (drivers and line.startswith("set_driving_cell") and driven.group(1) not in clocks):
            lines.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            continue
        command, value, clock, flags, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side} " in flags + " "] or ["min", "max"]
        for side in sides:
            delay = float(value)
            if reference is not None:
                if clock not in reference:
                    fail(f"sign-off run has no reference arrival of {clock}")
                    return None
                arrival = reference[clock][side]
                delay += arrival if command == "set_input_delay" else -arrival
            lines.append(f"{command} {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]")
            delays += 1
    if not delays:
        fail("the block's SDC gave no port delay for the top")
        return None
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
        if not re.match(r"(pix_|ring_in_|ring_out_)", port):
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


def compare(title, left_name, left, right_name, right, tolerance):
    names = FIGURES if len(next(iter(left.values()), ())) == len(FIGURES) else ("setup", "hold")
    print(f"\n{title}")
    print(f"{'ports':22} {'n':>3} | {left_name + ' setup':>14} {right_name + ' setup':>14} | "
          f"{left_name + ' hold':>14} {right_name + ' hold':>14} | {'max diff':>8}")
    worst = 0.0
    compared = 0
    misses = []
    for group, pattern in GROUPS:
        ports = [port for port in left if re.match(pattern, port)]
        if not ports:
            fail(f"{title}: no {group} port")
            continue
        low = {side: [None, None] for side in ("setup", "hold")}
        difference = 0.0
        count = 0
        for port in ports:
            if port not in right:
                continue
            count += 1
            for index, name in enumerate(names):
                mine, theirs = left[port][index], right[port][index]
                if (mine is None) != (theirs is None):
                    fail(f"{title}: {port} {name} is timed on one side only")
                    continue
                if mine is None:
                    continue
                side = name.split()[0]
                low[side][0] = mine if low[side][0] is None else min(low[side][0], mine)
                low[side][1] = theirs if low[side][1] is None else min(low[side][1], theirs)
                difference = max(difference, abs(mine - theirs))
                if abs(mine - theirs) > tolerance:
                    misses.append((abs(mine - theirs), f"{port} {name} {mine:.2f} ps against {theirs:.2f} ps"))
        compared += count
        worst = max(worst, difference)
        shown = [f"{value:14.2f}" if value is not None else f"{'-':>14}" for side in ("setup", "hold") for value in low[side]]
        print(f"{group:22} {count:3d} | {shown[0]} {shown[1]} | {shown[2]} {shown[3]} | {difference:8.2f}")
    print(f"{compared} ports compared, largest difference {worst:.2f} ps (tolerance {tolerance} ps)")
    if not compared:
        fail(f"{title}: nothing compared")
    if misses:
        misses.sort(reverse=True)
        fail(f"{title}: {len(misses)} figures differ by more than {tolerance} ps, the largest {misses[0][1]}")


def read_back(work, name, corner, liberty, constraints, extra=""):
    slacks = {}
    for tool in ("openroad", "sta"):
        path = work / f"{tool}_{name}_{corner}.tsv"
        path.unlink(missing_ok=True)
        environment = {"LIBERTY_MAX": str(liberty[0]), "LIBERTY_MIN": str(liberty[1]), "LIBERTY": extra,
                       "TOP_SDC": str(constraints), "SLACK_OUT": str(path), "TECH_LEF": str(TECH_LEF),
                       "BLOCK_LEF": str(liberty[0].parent / "romblon.lef"), "ABSTRACT_OUT": str(work / "abstract.tsv")}
        script = f"tests/views/readback_{tool}.tcl"
        run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", script], environment,
            f"{'OpenROAD' if tool == 'openroad' else 'OpenSTA'} read-back at {corner}")
        slacks[tool] = read_slacks(path)
    if slacks["openroad"] != slacks["sta"]:
        fail(f"OpenROAD and OpenSTA read different slacks at {corner}")
    return slacks["sta"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", help="a sign-off run's folder, whose port slacks the block's own must equal")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = views / "readback"
    work.mkdir(parents=True, exist_ok=True)

    check_files(views)
    ports = netlist_ports(read(views / "romblon.v") or "")
    print(f"netlist: {len(ports)} signal ports")
    sdc = read(views / "romblon_func.sdc") or ""

    # BUDGETS FROM THE CLOCK PORTS
    # The model against the flat block under the constraints it was made from.
    model_sdc = work / "top_model.sdc"
    model_sdc.write_text(top_constraints(sdc, drivers=False) or "")
    size = None
    references = {}
    for corner in TIMED_CORNERS:
        liberty = (views / f"romblon_func_{corner}.lib", views / f"romblon_func_{corner}_early.lib")
        model = read_back(work, "model", corner, liberty, model_sdc)
        if corner == TIMED_CORNERS[0]:
            size = check_abstract(work / "abstract.tsv", ports)
        flat, references[corner] = block_figures(views / f"model/romblon_func_{corner}_ports.tsv")
        compare(f"{corner}: read-back against the flat block, budgets from the clock ports",
                "model", model, "flat", flat, MODEL_TOLERANCE_PS)

    # AS SIGN-OFF TIMES IT
    # Drivers on the data inputs, and each budget moved by the arrival at
    # its reference pin. The clocks stay ideal at the block's pins, as in
    # the model, and so do the arrivals.
    for corner in TIMED_CORNERS:
        liberty = (views / f"romblon_func_{corner}.lib", views / f"romblon_func_{corner}_early.lib")
        block, signoff_reference = block_figures(views / f"model/romblon_func_{corner}_signoff.tsv")
        reference = references.get(corner, {})
        # The register nearest the mean arrival can change when the clock
        # port gets its driver (route-13). Either is at the mean, and the
        # comparison below still holds the slacks to their tolerance.
        for clock in signoff_reference:
            if clock not in reference:
                fail(f"{corner}: {clock} has no reference pin without drivers")
            elif reference[clock]["pin"] != signoff_reference[clock]["pin"]:
                print(f"note: {corner}: {clock} reference pin {reference[clock]['pin']} without drivers, "
                      f"{signoff_reference[clock]['pin']} with them")
        constraints = top_constraints(sdc, drivers=True, reference=reference)
        if constraints is None:
            continue
        signoff_sdc = work / f"top_signoff_{corner}.sdc"
        signoff_sdc.write_text(constraints)
        model = read_back(work, "signoff", corner, liberty, signoff_sdc,
                          str(PLATFORM / DRIVER_LIBERTY.format(corner=corner)))
        arrivals = ", ".join(f"{clock} {times['min']:.1f}/{times['max']:.1f} ps" for clock, times in sorted(reference.items()))
        compare(f"{corner}: read-back against the flat block as sign-off times it (reference arrivals {arrivals})",
                "model", model, "block", block, SIGNOFF_TOLERANCE_PS)
        if arguments.signoff:
            signoff = signoff_slacks(Path(arguments.signoff) / "timing/func" / corner / "sta.tsv")
            compare(f"{corner}: the flat block against the sign-off run", "block", worst_edges(block), "signoff", signoff,
                    SIGNOFF_MATCH_PS)

    check_gds(views, ports, size)

    if failures:
        print(f"\nVIEWS FAIL: {len(failures)} problems, the first: {failures[0]}")
        return 1
    print("\nVIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
