#!/usr/bin/env python3
"""Cells by threshold-voltage flavour in a netlist, database, DEF or GDS; exits 1 on any SLVT cell."""

import os
import re
import struct
import subprocess
import sys
from collections import Counter

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_SRAM", "SRAM"),
            ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    if "_SL" in master:
        return "SLVT"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return "other"


def from_verilog(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    defined = set()
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in keywords:
                if line.lstrip().startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                continue
            masters.append(match.group(1))
    return [master for master in masters if master not in defined]


def from_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def from_gds(path):
    # every structure reference (SREF, AREF) by the name of the structure it places
    masters = []
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    in_reference = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        record = kind >> 8
        if record in (0x0A, 0x0B):
            in_reference = True
        elif record == 0x12 and in_reference:
            masters.append(data[offset + 4:offset + length].rstrip(b"\0").decode())
            in_reference = False
        offset += length
    return masters


def from_odb(path):
    if "odb" not in sys.modules:
        try:
            import odb  # noqa: F401
        except ImportError:
            command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), "--odb", path]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"vt_mix: openroad could not read {path}:\n{result.stderr}")
            return [line.split(" ", 1)[1] for line in result.stdout.splitlines() if line.startswith("master ")]
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


def read(path):
    if path.endswith((".v", ".v.gz")):
        return from_verilog(path)
    if path.endswith(".def"):
        return from_def(path)
    if path.endswith(".gds"):
        return from_gds(path)
    if path.endswith(".odb"):
        return from_odb(path)
    sys.exit(f"vt_mix: {path} is not a .v, .odb, .def or .gds file")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--odb":
        for master in from_odb(sys.argv[2]):
            print("master", master)
        return 0
    if len(sys.argv) < 2:
        sys.exit("usage: vt_mix.py FILE...")

    failed = False
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            sys.exit(f"vt_mix: {path} is missing")
        masters = read(path)
        if not masters:
            sys.exit(f"vt_mix: no cells found in {path}")
        counts = Counter(flavour(master) for master in masters)
        cells = sum(count for name, count in counts.items() if name not in ("macro", "other"))
        print(f"# {path}")
        print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
        for name in ("LVT", "RVT", "SLVT", "SRAM", "macro", "other"):
            share = f"{100.0 * counts[name] / cells:6.2f}%" if cells and name not in ("macro", "other") else ""
            print(f"{name:<8} {counts[name]:>8} {share:>7}")
        slvt = sorted({master for master in masters if flavour(master) == "SLVT"})
        if slvt:
            failed = True
            print(f"FAIL: {counts['SLVT']} SLVT cells ({', '.join(slvt[:5])})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
