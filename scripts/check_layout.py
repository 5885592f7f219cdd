#!/usr/bin/env python3
"""Outline, port-register placement and clock-report checks on a routed bpf_core, and the damaged copies that test them."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import EDGES  # noqa: E402

PLANNED_UTILIZATION = 56.0
ASPECT = (1.0, 1.3)
INSERTION_PS = 300.0
PORT_SKEW_PS = 30.0
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
FILLER = re.compile(r"(FILLER|DECAP)")

# Untimed ports in the functional mode: clocks, the asynchronous resets and scan_en, which is held at 0.
UNTIMED = ("clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n", "scan_en")

# The synchronized resets gate the handshake outputs of every interface of their domain, so their registers serve
# all pin edges and are not port registers of any one.
RESET_SYNCHRONIZERS = re.compile(r"^(core|cfg)_reset_sync\.")


def needs_odb(arguments):
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *arguments]
        sys.exit(subprocess.run(command).returncode)


def load(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, database.getChip().getBlock()


def box(shape, scale):
    return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)


def aspect(outline):
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    ratio = height / width
    return max(ratio, 1 / ratio)


def is_filler(master):
    return master.getType() == "CORE_SPACER" or bool(FILLER.match(master.getName()))


# outline
def check_outline(block, errors, notes):
    scale = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea(), scale)
    die = box(block.getDieArea(), scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            areas["macros"] += area
        elif is_filler(master):
            areas["fill"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        else:
            areas["cells"] += area
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area

    notes.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect(die):.3f}")
    notes.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, aspect {aspect(core):.3f}, "
                 f"{core_area:.0f} um2")
    notes.append("area: " + ", ".join(f"{name} {value:.0f} um2" for name, value in areas.items()))
    notes.append(f"utilization {utilization:.1f}% (cells, taps and macros over the core, fill left out), "
                 f"planned {PLANNED_UTILIZATION:.0f}%, {utilization - PLANNED_UTILIZATION:+.1f} points")
    for name, outline in (("core", core), ("die", die)):
        if not ASPECT[0] <= aspect(outline) <= ASPECT[1]:
            errors.append(f"{name} aspect {aspect(outline):.3f} is outside {ASPECT[0]} to {ASPECT[1]}")
    if not (die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]):
        errors.append("the core is not inside the die")


# port registers
def group_of(port):
    return port.split("_")[0]


def edge_of(port):
    for patterns, edge, _ in EDGES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return edge
    return None


def pin_center(bterm, scale):
    shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        return None
    shape = shapes[0]
    return ((shape.xMin() + shape.xMax()) / 2 / scale, (shape.yMin() + shape.yMax()) / 2 / scale)


def register_center(inst, scale):
    shape = inst.getBBox()
    return ((shape.xMin() + shape.xMax()) / 2 / scale, (shape.yMin() + shape.yMax()) / 2 / scale)


def captures(bterm):
    """Registers that capture from an input port through combinational cells."""
    found, pending, seen = set(), [bterm.getNet()], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if SEQUENTIAL.match(master.getName()):
                if REGISTER.match(master.getName()) and iterm.getMTerm().getName() != "CLK":
                    found.add(inst.getName())
                continue
            pending += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
    return found


def launches(bterm):
    """Registers that launch to an output port through combinational cells."""
    found, pending, seen = set(), [bterm.getNet()], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if SEQUENTIAL.match(master.getName()):
                if REGISTER.match(master.getName()) and not RESET_SYNCHRONIZERS.match(inst.getName()):
                    found.add(inst.getName())
                continue
            pending += [source.getNet() for source in inst.getITerms()
                        if source.isInputSignal() and source.getSigType() not in ("POWER", "GROUND")]
    return found


def check_ports(block, share, errors, notes, listing):
    scale = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea(), scale)
    depth = {"west": core[2] - core[0], "east": core[2] - core[0], "south": core[3] - core[1], "north": core[3] - core[1]}

    # every (register, port) pair, with the distance from the register to the port's pin
    pairs = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name in UNTIMED:
            continue
        pin = pin_center(bterm, scale)
        edge = edge_of(name)
        if pin is None or edge is None:
            errors.append(f"port {name} has no pin or no edge in the plan")
            continue
        direction = bterm.getIoType()
        registers = captures(bterm) if direction == "INPUT" else launches(bterm)
        for register in registers:
            x, y = register_center(block.findInst(register), scale)
            inside = {"west": x - core[0], "east": core[2] - x, "south": y - core[1], "north": core[3] - y}[edge]
            pairs.append((group_of(name), edge, name, register, abs(x - pin[0]) + abs(y - pin[1]), inside))

    if not pairs:
        errors.append("no port register found")
        return

    # A port register must lie in the half of the core next to its group's pin edge, where the floorplan puts that
    # interface's macros and logic. Its distance to the pins is listed too, a register timed against several pins
    # of its group taking the nearest.
    notes.append(f"bound: within {share:.0%} of the core's depth from the group's pin edge")
    notes.append(f"{'group':<8} {'edge':<6} {'registers':>9} {'bound um':>9} {'deepest um':>10} "
                 f"{'farthest pin um':>15}  deepest register (port)")
    groups = sorted({pair[0] for pair in pairs})
    for group in groups:
        rows = [pair for pair in pairs if pair[0] == group]
        edge = rows[0][1]
        bound = share * depth[edge]
        nearest = {}
        for _, _, port, register, distance, inside in rows:
            if register not in nearest or distance < nearest[register][0]:
                nearest[register] = (distance, inside, port)
        deepest = max(nearest.items(), key=lambda item: item[1][1])
        farthest = max(value[0] for value in nearest.values())
        over = sorted((value[1], register, value[2]) for register, value in nearest.items() if value[1] > bound)
        notes.append(f"{group:<8} {edge:<6} {len(nearest):>9} {bound:>9.1f} {deepest[1][1]:>10.1f} "
                     f"{farthest:>15.1f}  {deepest[0]} ({deepest[1][2]})")
        if over:
            inside, register, port = over[-1]
            errors.append(f"{group}: {len(over)} of {len(nearest)} registers lie over {bound:.1f} um from the "
                          f"{edge} edge, worst {register} at {inside:.1f} um ({port})")
        for register, (distance, inside, port) in sorted(nearest.items()):
            listing.append(f"{group} {edge} {register} {port} {inside:.2f} {distance:.2f}")


# clock report
def check_clocks(path, errors, notes):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "clock":
                rows.append(words[1:])
    if not rows:
        errors.append(f"{path} holds no clock figures")
        return

    wide = []
    for row in rows:
        if len(row) != 8:
            errors.append(f"{path}: a clock line with {len(row)} fields, expected 8")
            continue
        clock, corner, registers = row[0], row[1], int(row[2])
        _, low, high, spread, off = (float(value) for value in row[3:])
        if registers == 0:
            errors.append(f"{clock} at the {corner} corner reaches no port register")
            continue
        notes.append(f"{clock:<9} {corner:<5} {registers:>5} port registers, insertion {low:.1f} to {high:.1f} ps, "
                     f"skew {spread:.1f} ps, {off:.1f} ps off the tree's mean")
        if high >= INSERTION_PS:
            errors.append(f"{clock} at the {corner} corner: insertion delay {high:.1f} ps at a port register, "
                          f"limit {INSERTION_PS:.0f} ps")
        if spread >= PORT_SKEW_PS:
            wide.append(f"{clock} {corner} {spread:.1f} ps")
    for clock in ("clk_core", "clk_cfg"):
        for corner in ("slow", "fast"):
            if not any(row[0] == clock and row[1] == corner for row in rows):
                errors.append(f"{path} has no figures for {clock} at the {corner} corner")

    # The sign-off clocks check judges the port registers' skew (port_skew), so it is only reported here.
    notes.append(f"skew at port registers against {PORT_SKEW_PS:.0f} ps, reported only: "
                 + (", ".join(wide) + " over" if wide else "none over"))


# damaged copies
def damage(kind, source, target):
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    if kind == "slvt-gds":
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(source)
        used = {}
        for cell in layout.each_cell():
            for instance in cell.each_inst():
                name = layout.cell(instance.cell_index).name
                used[name] = used.get(name, 0) + 1
        name = min((count, name) for name, count in used.items() if name.endswith("_ASAP7_75t_R"))[1]
        layout.cell(name).name = name[:-1] + "SL"
        layout.write(target)
        print(f"damage: {name} renamed to {name[:-1]}SL in {target}")
        return 0

    needs_odb(["damage", kind, source, target])
    import odb
    database, block = load(source)
    scale = block.getDbUnitsPerMicron()
    if kind == "tall-core":
        # half as tall again, die and core alike; the rows stay where they are
        die, core = block.getDieArea(), block.getCoreArea()
        stretch = (die.yMax() - die.yMin()) // 2
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + stretch))
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() + stretch))
        print(f"damage: die and core {stretch / scale:.1f} um taller in {target}")
    elif kind == "far-register":
        # the packet register nearest the west edge goes to the east edge
        registers = [block.findInst(name) for bterm in block.getBTerms()
                     if bterm.getName().startswith("pkt_") and bterm.getIoType() == "INPUT" for name in captures(bterm)]
        if not registers:
            sys.exit("damage: no pkt_ input reaches a register")
        inst = min(registers, key=lambda register: (register.getLocation()[0], register.getName()))
        x, y = inst.getLocation()
        east = block.getCoreArea().xMax() - inst.getMaster().getWidth()
        inst.setLocation(east, y)
        print(f"damage: {inst.getName()} moved from x {x / scale:.1f} to {east / scale:.1f} um in {target}")
    else:
        sys.exit(f"damage: unknown kind {kind}")
    odb.write_db(database, target)
    return 0


def report(name, errors, notes, out):
    lines = [f"# generated by scripts/check_layout.py {name}", *notes, *[f"FAIL: {error}" for error in errors],
             f"check_layout {name}: {'FAIL' if errors else 'PASS'} ({len(errors)} errors)"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w") as handle:
            handle.write(text)
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description="layout checks on a routed bpf_core")
    commands = parser.add_subparsers(dest="command", required=True)
    outline = commands.add_parser("outline", help="utilization and aspect of the core and the die")
    outline.add_argument("db")
    outline.add_argument("--out")
    ports = commands.add_parser("ports", help="port registers beside their group's pin edge")
    ports.add_argument("db")
    ports.add_argument("--share", type=float, default=0.5, help="share of the core's depth from the pin edge")
    ports.add_argument("--out")
    ports.add_argument("--list", help="every port register with its port and distances")
    clocks = commands.add_parser("clocks", help="hold a report of scripts/clock_report.tcl to the targets")
    clocks.add_argument("report")
    clocks.add_argument("--out")
    broken = commands.add_parser("damage", help="write a damaged copy for the -bad targets")
    broken.add_argument("kind", choices=("slvt-gds", "tall-core", "far-register"))
    broken.add_argument("source")
    broken.add_argument("target")
    arguments = parser.parse_args()

    if arguments.command == "damage":
        return damage(arguments.kind, arguments.source, arguments.target)

    source = arguments.report if arguments.command == "clocks" else arguments.db
    if not os.path.isfile(source):
        print(f"FAIL: {source} is missing")
        return 1
    errors, notes = [], []
    if arguments.command == "clocks":
        check_clocks(source, errors, notes)
        return report("clocks", errors, notes, arguments.out)

    needs_odb(sys.argv[1:])
    try:
        _, block = load(source)
    except Exception as error:
        print(f"FAIL: {source} can't be read: {error}")
        return 1
    if arguments.command == "outline":
        check_outline(block, errors, notes)
    else:
        listing = []
        check_ports(block, arguments.share, errors, notes, listing)
        if arguments.list:
            with open(arguments.list, "w") as handle:
                handle.write("# generated by scripts/check_layout.py ports; group edge register port "
                             "depth_um pin_distance_um\n")
                handle.write("\n".join(listing) + "\n")
    return report(arguments.command, errors, notes, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
