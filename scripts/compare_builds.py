#!/usr/bin/env python3
"""Compares the results of two builds, file by file, for the run records.

Usage: compare_builds.py [--release 1.2] BUILD_A BUILD_B

For the partition, release 1.0's top and the ECO's changed top, compares the synthesized netlist,
the placed, clock-tree, routed and final databases, the final netlist, DEF, SPEF and GDS, and the
partition's views. With --release 1.2 it compares the partition and release 1.2's top, whose final
stage adds the fill step's and the final ECO's databases and the ECO's SPEF, and has no ECO 1
variant. Byte for byte, apart from the dates that the writers stamp (the SPEF's *DATE
line, and the modification and access dates of the GDS's BGNLIB and BGNSTR records, set to zero on
both sides before comparing) and, in a Verilog netlist, the source attributes (* src = ... *), which
name the RTL by its path from the checkout: the patched RTL lies under build/, so its path differs
between clones whose build links point at different folders. Prints one line a file and exits 1 if any file differs or is missing
on either side.
"""

import pathlib
import re
import struct
import sys

PART = "pcbf_part/results/asap7/pcbf_part/base"
TOP = "pcbf_top/results/asap7/pcbf_top/base"
ECO = "pcbf_top/results/asap7/pcbf_top/eco1"
ECO_SYNTH = "pcbf_top_eco/results/asap7/pcbf_top/base"
FILES = [f"{PART}/{name}" for name in (
    "1_2_yosys.v", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb", "6_final.v",
    "6_final.def", "6_final.spef", "6_final.gds", "pcbf_part.lef", "pcbf_part_slow.lib",
    "pcbf_part_typical.lib", "pcbf_part_fast.lib")]
FILES += [f"{TOP}/{name}" for name in (
    "1_2_yosys.v", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb", "6_final.v",
    "6_final.def", "6_final.spef", "6_final.gds")]
FILES_1_2 = FILES + [f"{TOP}/{name}" for name in ("6_1_fill.odb", "6_1_eco.odb", "final_eco.spef")]
FILES += [f"{ECO_SYNTH}/1_2_yosys.v"]
FILES += [f"{ECO}/{name}" for name in (
    "6_final.odb", "6_final.v", "6_final.def", "6_final.spef", "6_final.gds")]

BGNLIB, BGNSTR = 0x0102, 0x0502


def gds_without_dates(data):
    out = bytearray(data)
    pos = 0
    while pos + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[pos:pos + 4])
        if length < 4:
            raise SystemExit(f"compare_builds: bad GDS record at byte {pos}")
        if kind in (BGNLIB, BGNSTR):
            out[pos + 4:pos + length] = bytes(length - 4)
        pos += length
    if pos != len(out):
        raise SystemExit("compare_builds: GDS ends inside a record")
    return bytes(out)


def spef_without_date(data):
    return b"\n".join(line for line in data.split(b"\n") if not line.startswith(b"*DATE"))


def verilog_without_src(data):
    return re.sub(rb'\(\* src = "[^"]*" \*\)', b"", data)


def content(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_without_dates(data)
    if path.suffix == ".v":
        return verilog_without_src(data)
    if path.suffix == ".spef":
        return spef_without_date(data)
    return data


def main():
    args = sys.argv[1:]
    files = FILES
    if args[:2] == ["--release", "1.2"]:
        files, args = FILES_1_2, args[2:]
    if len(args) != 2:
        raise SystemExit(__doc__)
    a, b = pathlib.Path(args[0]), pathlib.Path(args[1])
    failed = 0
    for name in files:
        pa, pb = a / name, b / name
        if not pa.is_file() or not pb.is_file():
            print(f"MISSING {name}")
            failed += 1
        elif pa.read_bytes() == pb.read_bytes():
            print(f"same    {name}")
        elif content(pa) == content(pb):
            print(f"same    {name} ({'source paths' if pa.suffix == '.v' else 'dates'} aside)")
        else:
            print(f"DIFFERS {name}")
            failed += 1
    print(f"compare_builds: {len(files) - failed} of {len(files)} files the same")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
