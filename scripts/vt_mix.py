#!/usr/bin/env python3
"""Cells by threshold-voltage flavour in each stage's netlist, database, DEF or GDS; exits 1 on any SLVT cell."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_SRAM", "SRAM"),
            ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
COLUMNS = ("LVT", "RVT", "SLVT", "SRAM", "macro", "other")


class Unreadable(Exception):
    pass


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    if master.endswith("_SL") or "_SL_" in master:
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
    return Counter(master for master in masters if master not in defined)


def from_def(path):
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    return masters


def from_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unreadable(f"the klayout module is not available ({error})")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(str(error).splitlines()[0])

    # every placement of a structure in every cell, an array counting each of its elements
    masters = Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            # A reader that meets two cells of one name keeps the second as NAME$1.
            name = re.sub(r"\$\d+$", "", layout.cell(instance.cell_index).name)
            if name.startswith("VIA"):
                continue
            masters[name] += instance.cell_inst.size()
    return masters


def from_odb(path):
    # One session per database, so that a file that crashes the reader takes no other with it.
    command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), "--odb-worker", path]
    result = subprocess.run(command, capture_output=True, text=True)
    masters = Counter()
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "master" and words[1] == path:
            masters[words[2]] += int(words[3])
        elif len(words) >= 2 and words[0] == "unreadable" and words[1] == path:
            raise Unreadable(" ".join(words[2:]))
    if result.returncode != 0:
        lines = (result.stderr + result.stdout).strip().splitlines()
        cause = next((line for line in lines if "error" in line.lower()), lines[-1] if lines else "no output")
        raise Unreadable(f"openroad exited with {result.returncode} ({cause.strip()})")
    return masters


def odb_worker(paths):
    import odb
    for path in paths:
        try:
            database = odb.dbDatabase.create()
            odb.read_db(database, path)
            block = database.getChip().getBlock()
            masters = Counter(inst.getMaster().getName() for inst in block.getInsts())
        except Exception as error:
            print("unreadable", path, str(error).replace("\n", " "))
            continue
        for master, count in sorted(masters.items()):
            print("master", path, master, count)
    return 0


def stage_of(path):
    parts = os.path.normpath(path).split(os.sep)
    return parts[-2] if len(parts) >= 2 else os.path.splitext(parts[-1])[0]


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--odb-worker":
        return odb_worker(sys.argv[2:])
    parser = argparse.ArgumentParser(description="Vt mix over the views of each stage")
    parser.add_argument("files", nargs="+", help=".v, .odb, .def or .gds")
    parser.add_argument("--out", help="also write the table here")
    arguments = parser.parse_args()

    readers = {".v": from_verilog, ".def": from_def, ".gds": from_gds, ".odb": from_odb}
    results = {}
    for path in arguments.files:
        extension = os.path.splitext(path)[1]
        if not os.path.isfile(path):
            results[path] = Unreadable("missing")
        elif extension in readers:
            try:
                results[path] = readers[extension](path)
            except (OSError, UnicodeDecodeError, Unreadable) as error:
                results[path] = Unreadable(str(error))
        else:
            results[path] = Unreadable("not a .v, .odb, .def or .gds file")

    # one row per view
    lines = ["# generated by scripts/vt_mix.py; cell instances by flavour, share of LVT among LVT and RVT",
             f"{'stage':<13} {'view':<5} " + " ".join(f"{name:>7}" for name in COLUMNS) + f" {'LVT %':>7}  file"]
    errors = []
    for path in arguments.files:
        result = results[path]
        view = os.path.splitext(path)[1].lstrip(".")
        if isinstance(result, Unreadable) or not result:
            reason = str(result) if isinstance(result, Unreadable) else "no cells found"
            errors.append(f"{path} can't be read: {reason}")
            lines.append(f"{stage_of(path):<13} {view:<5} {'unreadable':>7}  {path}")
            continue
        counts = Counter()
        for master, count in result.items():
            counts[flavour(master)] += count
        logic = counts["LVT"] + counts["RVT"]
        share = f"{100.0 * counts['LVT'] / logic:6.2f}%" if logic else f"{'-':>7}"
        lines.append(f"{stage_of(path):<13} {view:<5} " + " ".join(f"{counts[name]:>7}" for name in COLUMNS)
                     + f" {share}  {path}")
        slvt = sorted(master for master in result if flavour(master) == "SLVT")
        if slvt:
            errors.append(f"{path}: {counts['SLVT']} instances of SLVT cells ({', '.join(slvt[:5])})")
    lines += [f"FAIL: {error}" for error in errors]
    lines.append(f"vt_mix: {'FAIL' if errors else 'PASS'} ({len(arguments.files)} views, {len(errors)} errors)")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
