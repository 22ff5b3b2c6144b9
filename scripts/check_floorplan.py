#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this script again under its
    # own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# The outline, starting utilization and keep-outs come from the variant's
# settings, and the die's bounds from the level's limits.
# Locked limits of each variant's level; revision 2 shares revision 1's.
LIMITS = {"base": "romblon", "compact": "romblon_compact", "rev2": "romblon", "1g2": "romblon_1g2"}
SETTINGS = ["OUTLINE_UTILIZATION", "OUTLINE_CORE_ROWS", "KEEPOUT_PIN_SIDE", "KEEPOUT_PINLESS_SIDE", "KEEPOUT_Y"]
UTILIZATION_TOLERANCE = 1.0  # percentage points
SLVT_SHARE = 25.0            # percent of the standard cells
SIDES = [
    ("west", ["pix_in_*"]),
    ("east", ["pix_out_*"]),
    ("north", ["ring_*"]),
    ("south", ["core_clk", "core_rst_n", "test_mode", "scan_*"]),
]
MACROS = {"fakeram7_256x34": 6, "fakeram7_256x32": 6, "fakeram7_64x28": 4}
# The placer places the ring node. It must stay in the middle band, where
# it serves both lanes and the shared control, and its port registers
# within reach of the north edge.
RING_BAND = (0.25, 0.75)     # of the core height, the ring node's centre
RING_REACH = 60.0            # um, Manhattan, port pin to its register

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.exists(path):
        check("database", False, f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# SETTINGS
# The routing layers are shared by every variant in flow/config.mk. The
# variant's own file must hold nothing but export lines, because make
# includes it and a line that this reader skipped could still change the
# layout.
def settings(variant):
    values = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    path = os.path.join(ROOT, "flow", "settings", f"{variant}.mk")
    with open(path) as variant_file:
        for number, line in enumerate(variant_file, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.fullmatch(r"export\s+(\w+)\s*=\s*(.*?)\s*", line.rstrip("\n"))
            if match is None:
                raise ValueError(f"{os.path.relpath(path, ROOT)} line {number} is not 'export NAME = value': {line.strip()}")
            values[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise ValueError(f"{os.path.relpath(path, ROOT)} sets no {', '.join(missing)}")
    try:
        values["utilization"] = round(100.0 * float(values["OUTLINE_UTILIZATION"]), 6)
        values["rows"] = int(values["OUTLINE_CORE_ROWS"]) if values["OUTLINE_CORE_ROWS"] else None
        for name in ("KEEPOUT_PIN_SIDE", "KEEPOUT_PINLESS_SIDE", "KEEPOUT_Y"):
            values[name] = float(values[name])
    except ValueError as error:
        raise ValueError(f"{os.path.relpath(path, ROOT)}: {error}")

    path = os.path.join(ROOT, "signoff", f"{LIMITS[variant]}.limits.toml")
    with open(path, "rb") as limits:
        values["limits"] = tomllib.load(limits)
    for figure in ("die_area_um2", "die_aspect"):
        goal = next((goal for goal in values["limits"].get("goal", []) if goal.get("figure") == figure), None)
        if goal is None or ("min" not in goal and "max" not in goal):
            raise ValueError(f"{os.path.relpath(path, ROOT)} bounds no {figure}")
        values[figure] = (goal.get("min", float("-inf")), goal.get("max", float("inf")))
    return values


def bounds(limits):
    low, high = limits
    if low == float("-inf"):
        return f"at most {high:g}"
    if high == float("inf"):
        return f"at least {low:g}"
    return f"{low:g} to {high:g}"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_register(master):
    return not master.isBlock() and master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# UTILIZATION AND OUTLINE
# Measured after the scan swap and before taps and placement, so that it
# counts the netlist that the core was sized for.
def check_utilization(block, config):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_ENDCAP") or master.isEndCap():
            continue
        cells += area(block, master)
    utilization = 100.0 * cells / core_area
    target = config["utilization"]
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of {core_area:.0f} um2, target {target}% +- {UTILIZATION_TOLERANCE}")

    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    low, high = config["die_aspect"]
    check("outline", low <= aspect <= high,
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, width over height {aspect:.4f}")
    die_area = microns(block, die.dx()) * microns(block, die.dy())
    low, high = config["die_area_um2"]
    check("die area", low <= die_area <= high, f"{die_area:.1f} um2, {bounds(config['die_area_um2'])} um2")

    # A core sized from a utilization rounds to the nearest row, so a
    # variant whose die bound is tight sets its rows instead.
    if config["rows"] is not None:
        row_height = block.getRows()[0].getSite().getHeight() if block.getRows() else 0
        rows = core.dy() / row_height if row_height else 0
        check("core rows", rows == config["rows"],
              f"{rows:g} rows of {microns(block, row_height):.3f} um, {microns(block, core.dy()):.3f} um high, "
              f"set to {config['rows']}")


# MACROS
# The halo of each macro holds the narrower side keep-out, and the rows
# and a placement blockage carry the wider one on its pin side (west).
def check_macros(block, config, legalized):
    pin_side = round(config["KEEPOUT_PIN_SIDE"] * block.getDbUnitsPerMicron())
    pinless_side = round(config["KEEPOUT_PINLESS_SIDE"] * block.getDbUnitsPerMicron())
    halo_y = round(config["KEEPOUT_Y"] * block.getDbUnitsPerMicron())
    core = box(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check("macro count", counts == MACROS, f"{counts}")

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX")]
    check("macro orientation", not turned, "R0 or MX only" if not turned else ", ".join(turned))

    # Lane 0 north and lane 1 south, the 42 um tables flush with their
    # edge, decode west of encode.
    misplaced = []
    tolerance = block.getDbUnitsPerMicron() // 10
    for inst in macros:
        name = inst.getName()
        lane = re.search(r"u_lane([01])/", name)
        bbox = box(inst.getBBox())
        if lane is None:
            misplaced.append(f"{name} is in no lane")
            continue
        north = lane.group(1) == "0"
        if (north and bbox[1] < middle) or (not north and bbox[3] > middle):
            misplaced.append(f"{name} is outside the half of lane {lane.group(1)}")
        if inst.getMaster().getName() != "fakeram7_64x28":
            gap = core[3] - bbox[3] if north else bbox[1] - core[1]
            if gap > tolerance:
                misplaced.append(f"{name} stands {microns(block, gap):.3f} um off its edge")
    for lane in ("0", "1"):
        decode = [box(i.getBBox()) for i in macros if f"u_lane{lane}/" in i.getName()
                  and i.getMaster().getName() == "fakeram7_256x34"]
        encode = [box(i.getBBox()) for i in macros if f"u_lane{lane}/" in i.getName()
                  and i.getMaster().getName() == "fakeram7_256x32"]
        if decode and encode and max(b[2] for b in decode) > min(b[0] for b in encode):
            misplaced.append(f"lane {lane} decode tables are not west of its encode tables")
    check("macro places", not misplaced, "lanes, edges and order as planned" if not misplaced else "; ".join(misplaced))

    missing = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None or halo.xMin() < pinless_side or halo.xMax() < pinless_side \
                or halo.yMin() < halo_y or halo.yMax() < halo_y:
            missing.append(f"{inst.getName()} has no halo of {microns(block, pinless_side)} x {microns(block, halo_y)} um")
            continue
        bbox = box(inst.getBBox())
        pins = [box(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        if not pins or any(pin[0] != bbox[0] for pin in pins):
            missing.append(f"{inst.getName()} has signal pins off its west edge")
            continue
        keepout = (bbox[0] - pin_side, bbox[1] - halo_y, bbox[2] + pinless_side, bbox[3] + halo_y)
        for row in block.getRows():
            if overlaps(box(row.getBBox()), keepout):
                missing.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
        blocked = any(box(blockage.getBBox()) == keepout for blockage in block.getBlockages())
        if not blocked:
            missing.append(f"{inst.getName()} has no placement blockage over its keep-out")
        # Global placement may still leave cells across a keep-out, which
        # legalization then moves out.
        if legalized:
            for other in block.getInsts():
                if not other.getMaster().isBlock() and other.isPlaced() and overlaps(box(other.getBBox()), keepout):
                    missing.append(f"{other.getName()} stands in the keep-out of {inst.getName()}")
    detail = (f"every macro has its keep-out clear ({config['KEEPOUT_PIN_SIDE']:g} um west, "
              f"{config['KEEPOUT_PINLESS_SIDE']:g} um east, {config['KEEPOUT_Y']:g} um north and south)")
    check("keep-outs", not missing, detail if not missing else "; ".join(missing[:10]))


# PINS
def edge_of(block, bpin):
    die = box(block.getDieArea())
    pin = box(bpin.getBBox())
    if pin[0] <= die[0]:
        return "west"
    if pin[2] >= die[2]:
        return "east"
    if pin[3] >= die[3]:
        return "north"
    if pin[1] <= die[1]:
        return "south"
    return "inside"


def check_pins(block):
    wrong = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((edge for edge, patterns in SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        bpins = bterm.getBPins()
        if not bpins:
            wrong.append(f"{name} has no pin")
            continue
        edge = edge_of(block, bpins[0])
        places[name] = box(bpins[0].getBBox())
        if edge != side:
            wrong.append(f"{name} on the {edge} edge, not the {side}")
    check("pin sides", not wrong, "every port on its edge" if not wrong else "; ".join(wrong[:10]))

    # Pixel 0 in the north part of its edge, pixel 1 in the south part,
    # flags and handshakes between.
    order = []
    for prefix, flags in (("pix_in", ["pix_in_valid", "pix_in_sof", "pix_in_eol", "pix_in_ready"]),
                          ("pix_out", ["pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_ready"])):
        pixel0 = [places[f"{prefix}_data[{bit}]"][1] for bit in range(36) if f"{prefix}_data[{bit}]" in places]
        pixel1 = [places[f"{prefix}_data[{bit}]"][1] for bit in range(36, 72) if f"{prefix}_data[{bit}]" in places]
        middle = [places[flag][1] for flag in flags if flag in places]
        if not (pixel0 and pixel1 and middle and min(pixel0) > max(middle) and min(middle) > max(pixel1)):
            order.append(f"{prefix}: pixel 0, flags, pixel 1 not in order from north to south")
    check("pin order", not order, "pixel 0 north, flags, pixel 1 south" if not order else "; ".join(order))


# RING NODE
# A port's register is found through buffers and inverters, from the pin's
# net to a register's D (inputs) or from a register's output (outputs).
def port_registers(bterm):
    found = []
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_register(master):
                if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getName() not in ("CLK", "SE", "SI"):
                    found.append(inst)
                continue
            pins = [other for other in inst.getITerms() if other.getSigType() == "SIGNAL"]
            inputs = [other for other in pins if other.getIoType() == "INPUT"]
            outputs = [other for other in pins if other.getIoType() == "OUTPUT"]
            if master.isBlock() or len(inputs) != 1 or len(outputs) != 1:
                continue
            pending.append((outputs[0] if iterm.getIoType() == "INPUT" else inputs[0]).getNet())
    return found


def check_ring_node(block):
    core = box(block.getCoreArea())
    ring = [inst for inst in block.getInsts() if inst.getName().startswith("u_ring/") and inst.isPlaced()]
    if not ring:
        check("ring node", False, "no placed cell of u_ring")
        return
    centre_y = sum((box(inst.getBBox())[1] + box(inst.getBBox())[3]) / 2 for inst in ring) / len(ring)
    height = (centre_y - core[1]) / (core[3] - core[1])
    check("ring node", RING_BAND[0] <= height <= RING_BAND[1],
          f"{len(ring)} cells, centre at {height:.2f} of the core height, band {RING_BAND[0]} to {RING_BAND[1]}")

    far = []
    worst = 0.0
    ports = 0
    for bterm in block.getBTerms():
        if not fnmatch.fnmatchcase(bterm.getName(), "ring_*") or bterm.getName() in ("ring_clk", "ring_rst_n"):
            continue
        ports += 1
        pin = box(bterm.getBPins()[0].getBBox())
        registers = port_registers(bterm)
        if not registers:
            far.append(f"{bterm.getName()} reaches no register")
            continue
        for inst in registers:
            cell = box(inst.getBBox())
            distance = microns(block, abs(cell[0] + cell[2] - pin[0] - pin[2]) / 2 + abs(cell[1] + cell[3] - pin[1] - pin[3]) / 2)
            worst = max(worst, distance)
            if distance > RING_REACH:
                far.append(f"{inst.getName()} {distance:.0f} um from {bterm.getName()}")
    check("ring ports", ports > 0 and not far,
          f"{ports} ports, registers at most {worst:.0f} um from their pins, reach {RING_REACH:.0f} um" if not far
          else "; ".join(far[:10]))


# LAYERS
def check_layers(block, config):
    limits = config["limits"]["routing"]
    top_signal = limits["top_layer"]
    top_supply = limits["top_supply_layer"]
    tech = block.getDataBase().getTech()
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    low, high = level["M2"], level[top_signal]
    wrong = []
    if config.get("MIN_ROUTING_LAYER") != "M2" or config.get("MAX_ROUTING_LAYER") != top_signal:
        wrong.append(f"flow routes signals on {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != top_supply:
                        wrong.append(f"supply pin {bterm.getName()} on {layer}")
                elif not low <= level[layer] <= high:
                    wrong.append(f"port {bterm.getName()} on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.getTechLayer() is not None:
                        supply_layers.add(wire.getTechLayer().getName())
        elif net.getWire() is not None:
            wrong.append(f"net {net.getName()} is routed before its stage")
    if not supply_layers or max(level[layer] for layer in supply_layers if layer in level) != level[top_supply]:
        wrong.append(f"supply grid tops out on {sorted(supply_layers)}")
    above = sorted(layer for layer in supply_layers if layer in level and level[layer] > level[top_supply])
    if above:
        wrong.append(f"supply wires above {top_supply}: {above}")
    check("layers", not wrong, f"signals M2 to {top_signal}, supplies up to {top_supply} ({', '.join(sorted(supply_layers))})"
          if not wrong else "; ".join(wrong[:10]))


# SCAN AND THRESHOLD VOLTAGES
def check_cells(block):
    plain = []
    flops = 0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_ENDCAP"):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
        if is_register(master):
            flops += 1
            if not master.getName().startswith("SDFH"):
                plain.append(f"{inst.getName()} ({master.getName()})")
    check("scan", flops > 0 and not plain, f"{flops} registers, all scan flops" if not plain
          else f"{len(plain)} of {flops} are not scan flops: " + ", ".join(plain[:5]))
    share = 100.0 * slvt / cells if cells else 100.0
    check("slvt share", share <= SLVT_SHARE, f"{share:.1f}% of {cells} cells, at most {SLVT_SHARE}%")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed block to its floorplan and scan targets.")
    parser.add_argument("results", help="the flow's results folder")
    parser.add_argument("--placed", default="3_1_global_place.odb", help="placed database in it, or a path")
    parser.add_argument("--legalized", action="store_true", help="the placed database is legalized")
    parser.add_argument("--variant", default="base", choices=sorted(LIMITS), help="layout variant, whose settings hold")
    arguments = parser.parse_args(sys.argv[1:])
    try:
        config = settings(arguments.variant)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        check("settings", False, f"{error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    unplaced = load(os.path.join(arguments.results, "2_6_scan.odb"))
    if unplaced is not None:
        check_utilization(unplaced, config)
    placed_path = arguments.placed if os.sep in arguments.placed else os.path.join(arguments.results, arguments.placed)
    placed = load(placed_path)
    if placed is not None:
        print(f"placed database: {placed_path}")
        check_macros(placed, config, arguments.legalized)
        check_pins(placed)
        check_ring_node(placed)
        check_layers(placed, config)
        check_cells(placed)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
