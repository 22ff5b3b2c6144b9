#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Files of the eco1 stage, databases first, then its reports
FILES = [
    "6_1_patch.odb", "6_1_patch.def", "6_2_scratch.odb", "eco1_guides.txt", "6_4_route.odb", "6_5_splice.odb",
    "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds",
    "eco1_nets.txt", "eco1_spares.txt",
    "eco1_estimate.txt", "eco1_route_drc.rpt", "eco1_splice.txt", "eco1_antennas.txt",
    "eco1_def_check.txt", "eco1_drc_box.txt", "eco1_drc_base.txt", "eco1_drc_eco1.txt", "eco1_drc.txt",
    "eco1_gds_layers.txt", "eco1_report.txt",
] + [f"eco1_timing_{label}_{mode}.{kind}" for label in ("base", "eco1")
     for mode in ("func", "mbist", "shift") for kind in ("txt", "tsv")]

# GDSII records that carry the time of writing
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


# The SPEF writer puts the time in its *DATE line.
def spef_digest(path):
    hasher = hashlib.sha1()
    with open(path, "rb") as channel:
        for line in channel:
            hasher.update(b"*DATE\n" if line.startswith(b"*DATE ") else line)
    return hasher.hexdigest()


# The GDS writer stamps the library and every cell with the time, so the
# stream is hashed with those stamps zeroed.
def gds_digest(path):
    data = Path(path).read_bytes()
    hasher = hashlib.sha1()
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        offset += length
        if kind == ENDLIB:
            break
    return hasher.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha1(path.read_bytes()).hexdigest()


def find(name, folders):
    for folder in folders:
        if (folder / name).is_file():
            return folder / name
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--first", type=Path, nargs="+", required=True, help="folders of the first run")
parser.add_argument("--second", type=Path, nargs="+", required=True, help="folders of the second run")
arguments = parser.parse_args()

failures = 0
for name in FILES:
    paths = [find(name, arguments.first), find(name, arguments.second)]
    if None in paths:
        print(f"FAIL {name}: missing in the {'first' if paths[0] is None else 'second'} run")
        failures += 1
    elif digest(paths[0]) == digest(paths[1]):
        how = " without time stamps" if paths[0].suffix in (".gds", ".spef") else ""
        print(f"SAME {name}{how}")
    else:
        print(f"FAIL {name}: differs")
        failures += 1

if failures:
    print(f"RUNS DIFFER: {failures} of {len(FILES)} files")
    sys.exit(1)
print(f"RUNS AGREE: {len(FILES)} files")
