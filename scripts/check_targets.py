#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad, which runs this script again under its
    # own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/romblon")

# TARGETS
# The core was sized for the variant's starting utilization (54% in the
# release). The tree, hold buffers and timing repair then add cells into
# the same core, so the routed figure may rise by up to 6 points (about
# 17% more cell area at 54%) and never fall by more than 1.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 6.0
SLVT_SHARE = 25.0
CHAINS = 8
CHAIN_SPREAD = 5.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# SPARES
# Every instance named spare_ must be in the committed list, of a spare
# master, LVT or RVT, with each input on a tie net and no output in use.
# The stitcher and the scan tests leave exactly these out, so a real
# register under that name would go untested.
SPARE_PREFIX = "spare_"
SPARE_LISTS = {"base": "views/romblon_spares.csv", "compact": "views/romblon_compact_spares.csv",
               "rev2": "views/romblon_eco1_spares.csv", "1g2": "views/romblon_1g2_spares.csv"}
SPARE_MASTERS = re.compile(r"^(INVx2|BUFx2|BUFx4|NAND2x1|NOR2x1|AOI21x1|OAI21x1|AOI22x1|OAI22x1|XOR2x1|AO22x1"
                           r"|SDFHx1|TIELOx1|TIEHIx1)_ASAP7_75t_[LR]$")
TIE_MASTERS = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_[LR]$")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


# The variant's settings file holds nothing but export lines.
def starting_utilization(variant):
    path = os.path.join(ROOT, "flow", "settings", f"{variant}.mk")
    values = {}
    with open(path) as settings:
        for number, line in enumerate(settings, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = re.fullmatch(r"export\s+(\w+)\s*=\s*(.*?)\s*", line.rstrip("\n"))
            if match is None:
                raise ValueError(f"{os.path.relpath(path, ROOT)} line {number} is not 'export NAME = value': {line.strip()}")
            values[match.group(1)] = match.group(2)
    try:
        return round(100.0 * float(values["OUTLINE_UTILIZATION"]), 6)
    except (KeyError, ValueError):
        raise ValueError(f"{os.path.relpath(path, ROOT)} sets no OUTLINE_UTILIZATION as a fraction")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return master.getType() in PHYSICAL or master.isFiller() or master.isEndCap()


def is_register(master):
    return not master.isBlock() and master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None


def is_scan_flop(master):
    return master.getName().startswith("SDFH") and master.findMTerm("SI") is not None


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


# UTILIZATION AND THRESHOLD VOLTAGES
def check_cells(block, planned):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if core_area <= 0 or cells == 0:
        check("utilization", False, "the database has no core or no cells")
        return
    utilization = 100.0 * used / core_area
    low, high = planned - UTILIZATION_BELOW, planned + UTILIZATION_ABOVE
    check("utilization", low <= utilization <= high,
          f"{utilization:.2f}% of the {core_area:.0f} um2 core (cells and macros, no fill, taps or end caps); "
          f"floorplan {planned}%, allowed {low:g} to {high:g}%")
    share = 100.0 * slvt / cells
    check("slvt share", share <= SLVT_SHARE, f"{slvt} of {cells} cells, {share:.2f}%, at most {SLVT_SHARE:.0f}%")


# SCAN CHAINS
# From scan_in the chain is traced through buffers and inverters to the
# next SI pin, then on from that flop's QN, until it reaches scan_out.
def next_stage(net, scan_out):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            found.append(scan_out)
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_scan_flop(master):
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                continue
            inputs = signal_pins(inst, "INPUT")
            outputs = signal_pins(inst, "OUTPUT")
            if not master.isBlock() and len(inputs) == 1 and len(outputs) == 1:
                pending.append(outputs[0].getNet())
    return found


def trace_chain(block, chain):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        return None, f"chain {chain} has no scan_in or scan_out port"
    members = []
    visited = set()
    net = scan_in.getNet()
    while True:
        found = next_stage(net, scan_out)
        if not found:
            return members, f"chain {chain} ends after {len(members)} stages without reaching {scan_out}"
        if len(found) > 1:
            return members, f"chain {chain} branches after {len(members)} stages"
        if found[0] == scan_out:
            return members, None
        inst = found[0]
        if inst.getId() in visited:
            return members, f"chain {chain} loops at {inst.getName()}"
        visited.add(inst.getId())
        members.append(inst)
        net = inst.findITerm("QN").getNet()


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def check_scan(block):
    registers = [inst for inst in block.getInsts() if is_register(inst.getMaster()) and not is_spare(inst)]
    plain = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in registers if not is_scan_flop(inst.getMaster())]

    lengths = []
    problems = []
    chained = set()
    for chain in range(CHAINS):
        members, problem = trace_chain(block, chain)
        if problem:
            problems.append(problem)
        if members is not None:
            lengths.append(len(members))
            chained.update(inst.getId() for inst in members)
    extra = sorted(b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")
                   and int(b.getName()[8:-1]) >= CHAINS)
    check("scan chains", not problems and not extra and len(lengths) == CHAINS,
          f"{CHAINS} chains from scan_in to scan_out" if not problems and not extra
          else "; ".join(problems + [f"unexpected port {name}" for name in extra]))

    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        check("chain lengths", spread <= CHAIN_SPREAD and not problems,
              f"{min(lengths)} to {max(lengths)} stages ({', '.join(map(str, lengths))}), "
              f"spread {spread:.2f}%, at most {CHAIN_SPREAD:.0f}%")
    else:
        check("chain lengths", False, f"no complete chain to measure ({lengths})")

    unchained = [inst.getName() for inst in registers if inst.getId() not in chained]
    detail = f"{len(registers)} registers, all SDFH and on a chain"
    if plain or unchained or not registers:
        detail = (f"{len(registers)} registers; {len(plain)} not scan flops {plain[:3]}; "
                  f"{len(unchained)} on no chain {unchained[:3]}")
    check("scan flops", registers and not plain and not unchained, detail)


# A list written after a metal-only change has a used column, and for a
# used spare the pins that it drives. Without the column no spare is used.
def read_spare_list(path):
    spares = {}
    usage = None
    with open(path, newline="") as listing:
        rows = csv.reader(line for line in listing if not line.startswith("#"))
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "master"]:
            raise ValueError(f"{path} has no 'instance,master' header")
        if "used" in header:
            if "drives" not in header:
                raise ValueError(f"{path} has a used column but no drives column")
            usage = {}
            used_column, drives_column = header.index("used"), header.index("drives")
        for row in rows:
            if len(row) < 2 or row[0] in spares:
                raise ValueError(f"{path}: bad or repeated row {row}")
            spares[row[0]] = row[1]
            if usage is not None:
                if len(row) != len(header) or row[used_column] not in ("yes", "no"):
                    raise ValueError(f"{path}: bad used or drives field in {row}")
                usage[row[0]] = (row[used_column] == "yes", sorted(row[drives_column].split()))
    return spares, usage


def tie_driven(net):
    if net is None:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return (len(drivers) == 1 and not net.getBTerms()
            and TIE_MASTERS.match(drivers[0].getInst().getMaster().getName()) is not None)


# A used spare's inputs are on signal nets with a driver of the design or
# an input port, and its output drives at least one pin or port, exactly
# the ones that the list names.
def used_spare_problems(name, inst, drives):
    problems = []
    for iterm in signal_pins(inst, "INPUT"):
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if tie_driven(net):
            problems.append(f"{name} is used but its input {pin} is on the tie net {net.getName()}")
        elif net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            problems.append(f"{name} is used but its input {pin} is on no signal net")
        elif not any(other.getIoType() == "OUTPUT" for other in net.getITerms()) \
                and not any(port.getIoType() == "INPUT" for port in net.getBTerms()):
            problems.append(f"{name} is used but its input {pin} is on {net.getName()}, which nothing drives")
    sinks = []
    for iterm in signal_pins(inst, "OUTPUT"):
        net = iterm.getNet()
        if net is None:
            problems.append(f"{name} is used but its output {iterm.getMTerm().getName()} is open")
            continue
        sinks += [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                  if other.getIoType() == "INPUT"]
        sinks += [port.getName() for port in net.getBTerms() if port.getIoType() == "OUTPUT"]
    if not sinks:
        problems.append(f"{name} is used but its output drives nothing")
    elif sorted(sinks) != drives:
        problems.append(f"{name} drives {' '.join(sorted(sinks))}, listed as {' '.join(drives) or 'nothing'}")
    return problems


def check_spares(block, path):
    built = {inst.getName(): inst for inst in block.getInsts() if is_spare(inst)}
    try:
        listed, usage = read_spare_list(path)
    except (OSError, ValueError) as error:
        check("spares", False, f"the spare list cannot be read: {error}")
        return
    problems = []
    for name in sorted(set(listed) - set(built)):
        problems.append(f"{name} is listed but not in the database")
    in_use = 0
    for name, inst in sorted(built.items()):
        master = inst.getMaster().getName()
        if name not in listed:
            problems.append(f"{name} ({master}) is not in the list")
        elif listed[name] != master:
            problems.append(f"{name} is a {master}, listed as {listed[name]}")
        if not SPARE_MASTERS.match(master):
            problems.append(f"{name} is a {master}, which is no spare master")
        if usage is not None and name in usage and usage[name][0]:
            if TIE_MASTERS.match(master):
                problems.append(f"{name} is a tie cell, listed as used")
            problems += used_spare_problems(name, inst, usage[name][1])
            in_use += 1
            continue
        loose = [iterm.getMTerm().getName() for iterm in signal_pins(inst, "INPUT") if not tie_driven(iterm.getNet())]
        if loose:
            problems.append(f"{name} has inputs {', '.join(loose)} off a tie net")
        used = [iterm.getMTerm().getName() for iterm in signal_pins(inst, "OUTPUT")
                if not TIE_MASTERS.match(master) and iterm.getNet() is not None]
        if used:
            problems.append(f"{name} drives a net from {', '.join(used)}")
        if inst.isDoNotTouch() == is_register(inst.getMaster()):
            problems.append(f"{name} is {'' if inst.isDoNotTouch() else 'not '}dont_touch")
    flops = sum(1 for inst in built.values() if is_register(inst.getMaster()))
    detail = (f"{len(built)} spare_ instances ({flops} flops) equal the {len(listed)} of {os.path.relpath(path, ROOT)}, "
              f"inputs tied, outputs open, gates dont_touch")
    if usage is not None:
        detail = (f"{len(built)} spare_ instances ({flops} flops) equal the {len(listed)} of {os.path.relpath(path, ROOT)}; "
                  f"{in_use} used, each on signal nets and driving the pins listed; "
                  f"the other {len(built) - in_use} with inputs tied, outputs open, gates dont_touch")
    if problems:
        detail = f"{len(problems)} problems: " + "; ".join(problems[:5])
    check("spares", not problems and bool(built), detail)


def main():
    parser = argparse.ArgumentParser(description="Holds the final database to the targets that sign-off does not judge.")
    parser.add_argument("database", nargs="?", help="final database (default: the variant's 6_final.odb)")
    parser.add_argument("--spares", help="committed spare list (default: the variant's)")
    parser.add_argument("--variant", default="base", choices=sorted(SPARE_LISTS), help="layout variant, whose settings hold")
    arguments = parser.parse_args(sys.argv[1:])
    arguments.database = arguments.database or os.path.join(RESULTS, arguments.variant, "6_final.odb")
    arguments.spares = arguments.spares or os.path.join(ROOT, SPARE_LISTS[arguments.variant])
    try:
        planned = starting_utilization(arguments.variant)
    except (OSError, ValueError) as error:
        check("settings", False, f"{error}")
        finish()

    if not os.path.exists(arguments.database):
        check("database", False, f"{arguments.database} is missing")
        finish()
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.database)
        block = db.getChip().getBlock()
    except Exception as error:
        check("database", False, f"{arguments.database} could not be read: {error}")
        finish()
    print(f"database: {arguments.database}")
    check_cells(block, planned)
    check_scan(block)
    check_spares(block, arguments.spares)
    finish()


main()
