#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Results and views of each layout variant, relative to a build folder
VIEWS = {"base": Path("views"), "compact": Path("views_compact"), "rev2": Path("views_eco1"), "1g2": Path("views_1g2")}


def files_of(variant):
    results = Path("flow/results/asap7/romblon") / variant
    views = VIEWS[variant]
    files = [results / name for name in ("1_2_yosys.v", "3_place.odb", "4_1_stitch.odb", "4_2_tree.odb", "4_cts.odb",
                                         "5_1_global_route.odb", "5_route.odb", "6_final.odb", "6_final.v",
                                         "6_final.def", "6_final.spef", "scan_chains.txt")]
    files += [views / name for name in ("romblon.v", "romblon_supply.v", "romblon.spef", "romblon.lef",
                                        "romblon_spares.csv", "romblon_func.sdc", "romblon_mbist.sdc",
                                        "romblon_shift.sdc")]
    files += [views / f"romblon_func_{corner}{kind}.lib" for corner in ("SS", "TT", "FF") for kind in ("", "_early")]
    gds = [results / "6_final.gds", views / "romblon.gds"]
    spef = [results / "6_final.spef", views / "romblon.spef"]
    return files, gds, spef


# GDSII records that carry the time of writing
BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    hasher = hashlib.sha1()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The SPEF writer puts the time in its *DATE line.
def spef_digest(path):
    hasher = hashlib.sha1()
    stamps = 0
    with open(path, "rb") as channel:
        for line in channel:
            if line.startswith(b"*DATE "):
                line = b"*DATE\n"
                stamps += 1
            hasher.update(line)
    return hasher.hexdigest(), stamps


# The GDS writer stamps the library and every cell with the time, so the
# stream is hashed with those twelve stamps zeroed.
def gds_digest(path):
    data = Path(path).read_bytes()
    hasher = hashlib.sha1()
    stamps = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            stamps += 1
        hasher.update(record)
        offset += length
        if kind == 0x0400:
            break
    return hasher.hexdigest(), stamps


parser = argparse.ArgumentParser()
parser.add_argument("first", type=Path, help="build folder")
parser.add_argument("second", type=Path, help="build folder")
parser.add_argument("--variant", choices=sorted(VIEWS), default="base", help="layout variant")
arguments = parser.parse_args()
FILES, GDS_FILES, SPEF_FILES = files_of(arguments.variant)

failures = 0
for name in FILES + GDS_FILES:
    paths = [folder / name for folder in (arguments.first, arguments.second)]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        print(f"FAIL {name}: missing {', '.join(missing)}")
        failures += 1
        continue
    if name in GDS_FILES or name in SPEF_FILES:
        reader = gds_digest if name in GDS_FILES else spef_digest
        try:
            (first, stamps), (second, _) = [reader(path) for path in paths]
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        how = f"without its {stamps} time stamp{'s' if stamps != 1 else ''}"
        same_bytes = digest(paths[0]) == digest(paths[1])
        how += ", same bytes" if same_bytes else ", bytes differ"
    else:
        first, second = [digest(path) for path in paths]
        how = "same bytes"
    if first == second:
        print(f"SAME {name} ({how})")
    else:
        print(f"FAIL {name}: differs")
        failures += 1

if failures:
    print(f"BUILDS DIFFER: {failures} of {len(FILES) + len(GDS_FILES)} files")
    sys.exit(1)
print(f"BUILDS AGREE: {len(FILES) + len(GDS_FILES)} files")
