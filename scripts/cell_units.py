#!/usr/bin/env python3
"""Cell count by unit of the synthesized netlist, for the plan's sizing table."""
import re
import sys
from collections import Counter, defaultdict

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/romblon/base/1_2_yosys.v"

# Lane units in pipeline order, then the shared units. A path prefix picks
# the instances of each; the SRAM wrappers are split out of the decode,
# gain and encode units.
LANE_UNITS = [
    ("decode", ["u_decode_r", "u_decode_g", "u_decode_b"]),
    ("luminance", ["u_luma"]),
    ("gain", ["u_gain"]),
    ("apply", ["u_apply_r", "u_apply_g", "u_apply_b"]),
    ("encode", ["u_encode_r", "u_encode_g", "u_encode_b"]),
    ("delay line", ["u_delay"]),
    ("clock gates", ["u_gate_"]),
    ("SRAM wrappers with BIST muxes", []),
    ("lane glue", []),
]
SHARED_UNITS = [
    ("ring node", ["u_ring."]),
    ("parameter banks", ["u_params."]),
    ("table loader", ["u_tables."]),
    ("pipeline control", ["u_control."]),
    ("stream in and out", ["u_stream_in.", "u_stream_out."]),
    ("MBIST controller", ["u_mbist."]),
    ("resets, clock mux, RUN synchronizer", ["u_core_reset.", "u_ring_reset.", "u_ring_clock_mux.", "u_run_sync."]),
]

module_re = re.compile(r"^module\s+(\S+)\s*\(")
cell_re = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(\s*$|^\s+(\\?\S+)\s+(\\?\S+)\s*\(\.")


def parse(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = module_re.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if current is None or line.startswith("endmodule"):
                if line.startswith("endmodule"):
                    current = None
                continue
            match = cell_re.match(line)
            if match:
                kind = match.group(1) or match.group(3)
                name = match.group(2) or match.group(4)
                if kind not in ("wire", "input", "output", "inout", "assign", "reg"):
                    modules[current].append((kind, name))
    return modules


def flatten(modules, module, prefix, leaves):
    for kind, name in modules[module]:
        path = prefix + name.lstrip("\\")
        if kind in modules:
            flatten(modules, kind, path + ".", leaves)
        else:
            leaves.append((path, kind))


def main():
    modules = parse(NETLIST)
    if "romblon" not in modules:
        sys.exit(f"CELL UNITS FAIL: no module romblon in {NETLIST}")
    leaves = []
    flatten(modules, "romblon", "", leaves)
    cells = [(path, kind) for path, kind in leaves if not kind.startswith("fakeram7_")]
    macros = len(leaves) - len(cells)

    counts = defaultdict(Counter)
    flops = Counter()
    for path, kind in cells:
        column, unit = unit_of(path)
        counts[unit][column] += 1
        if kind.startswith(("DFF", "SDF")):
            flops[unit] += 1

    print(f"{'unit':42s} {'lane 0':>7s} {'lane 1':>7s} {'shared':>7s} {'total':>7s} {'flops':>6s}")
    for unit in [label for label, _ in LANE_UNITS] + [label for label, _ in SHARED_UNITS] + ["top level"]:
        row = counts[unit]
        if not row:
            continue
        print(f"{unit:42s} {row['u_lane0'] or '':>7} {row['u_lane1'] or '':>7} {row['shared'] or '':>7} "
              f"{sum(row.values()):7d} {flops[unit]:6d}")
    lanes = [sum(counts[unit][lane] for unit in counts) for lane in ("u_lane0", "u_lane1")]
    shared = sum(counts[unit]["shared"] for unit in counts)
    print(f"{'total standard cells':42s} {lanes[0]:7d} {lanes[1]:7d} {shared:7d} {len(cells):7d} {sum(flops.values()):6d}")
    print(f"{'SRAM macros':42s} {'':7s} {'':7s} {'':7s} {macros:7d}")


def unit_of(path):
    parts = path.split(".")
    if parts[0] in ("u_lane0", "u_lane1") and len(parts) == 2:
        return parts[0], "lane glue"
    if parts[0] in ("u_lane0", "u_lane1"):
        if any(part.endswith("ram") for part in parts[1:-1]):
            return parts[0], "SRAM wrappers with BIST muxes"
        for label, prefixes in LANE_UNITS:
            if any(parts[1].startswith(prefix) for prefix in prefixes):
                return parts[0], label
        sys.exit(f"CELL UNITS FAIL: {path} belongs to no lane unit")
    for label, prefixes in SHARED_UNITS:
        if any(path.startswith(prefix) for prefix in prefixes):
            return "shared", label
    return "shared", "top level"


if __name__ == "__main__":
    main()
