#!/usr/bin/env python3
"""Hold the placed bpf_core and the flow's settings to the floorplan and scan targets."""

import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION = (52.0, 60.0)
HALO_UM = 2.0
CHANNEL_UM = 10.0
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
EDGES = [
    (("pkt_*", "verdict_*", "clk_core", "rst_core_n"), "west", "M4"),
    (("map_*",), "north", "M5"),
    (("cfg_*", "clk_cfg", "rst_cfg_n", "scan_*"), "south", "M5"),
]
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 8


def platform_lefs():
    text = open("build/platform/platform.tcl").read()
    lefs = []
    for key in ("lef,tech", "lef,cells", "lef,macros"):
        lefs += re.search(r"set platform\(%s\) \{([^}]*)\}" % key, text).group(1).split()
    return lefs


def load(path):
    import odb
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in platform_lefs():
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def box(shape, scale):
    return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-3


def check(block, errors, notes):
    scale = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea(), scale)
    die = box(block.getDieArea(), scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # utilization: cells, taps and macros over the core
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / scale ** 2
    utilization = 100.0 * area / core_area
    notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    if not 1.0 <= max(aspect, 1 / aspect) <= 1.3:
        errors.append(f"core aspect {aspect:.2f} is outside 1.0 to 1.3")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        errors.append(f"utilization {utilization:.1f}% is outside {UTILIZATION[0]} to {UTILIZATION[1]}%")

    # macros: count, orientation, inside the core, no overlap, keep-out, pin edge facing a channel
    if len(macros) != 18:
        errors.append(f"{len(macros)} macros, expected 18")
    boxes = {}
    for macro in macros:
        name = macro.getName()
        boxes[name] = box(macro.getBBox(), scale)
        if macro.getOrient() not in ORIENTATIONS:
            errors.append(f"{name}: orientation {macro.getOrient()}")
        if not macro.isPlaced():
            errors.append(f"{name}: not placed")
        x1, y1, x2, y2 = boxes[name]
        if x1 < core[0] - 1e-3 or y1 < core[1] - 1e-3 or x2 > core[2] + 1e-3 or y2 > core[3] + 1e-3:
            errors.append(f"{name}: outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a[0], a[2], b[0], b[2]) and overlap(a[1], a[3], b[1], b[3]):
                errors.append(f"{first} overlaps {second}")

    for macro in macros:
        name = macro.getName()
        x1, y1, x2, y2 = boxes[name]
        pins = []
        for iterm in macro.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            shape = iterm.getBBox()
            pins.append(((shape.xMin() + shape.xMax()) / 2 / scale, (shape.yMin() + shape.yMax()) / 2 / scale))
        if not pins:
            continue
        edges = {"west": sum(abs(x - x1) < 0.5 for x, _ in pins), "east": sum(abs(x - x2) < 0.5 for x, _ in pins),
                 "south": sum(abs(y - y1) < 0.5 for _, y in pins), "north": sum(abs(y - y2) < 0.5 for _, y in pins)}
        edge = max(edges, key=edges.get)
        # the free distance in front of the pin edge, up to another macro or the core's edge
        if edge in ("west", "east"):
            limit = x1 - core[0] if edge == "west" else core[2] - x2
            for other, (a1, b1, a2, b2) in boxes.items():
                if other == name or not overlap(y1, y2, b1, b2):
                    continue
                gap = x1 - a2 if edge == "west" else a1 - x2
                if gap >= -1e-3:
                    limit = min(limit, gap)
        else:
            limit = y1 - core[1] if edge == "south" else core[3] - y2
            for other, (a1, b1, a2, b2) in boxes.items():
                if other == name or not overlap(x1, x2, a1, a2):
                    continue
                gap = y1 - b2 if edge == "south" else b1 - y2
                if gap >= -1e-3:
                    limit = min(limit, gap)
        if limit < CHANNEL_UM - 1e-3:
            errors.append(f"{name}: pin edge ({edge}) faces only {limit:.2f} um")

    # keep-out around every macro
    crowded = 0
    unplaced = [cell.getName() for cell in cells if not cell.isPlaced()]
    if unplaced:
        errors.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    for cell in cells:
        if not cell.isPlaced():
            continue
        a = box(cell.getBBox(), scale)
        for x1, y1, x2, y2 in boxes.values():
            if overlap(a[0], a[2], x1 - HALO_UM, x2 + HALO_UM) and overlap(a[1], a[3], y1 - HALO_UM, y2 + HALO_UM):
                crowded += 1
                break
    if crowded:
        errors.append(f"{crowded} cells inside the {HALO_UM} um keep-out of a macro")

    # pins by edge and layer
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            if not layers or not layers <= SUPPLY_LAYERS:
                errors.append(f"supply pin {name} on {sorted(layers)}, expected {sorted(SUPPLY_LAYERS)}")
            continue
        expected = [(edge, layer) for patterns, edge, layer in EDGES
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not expected:
            errors.append(f"port {name} has no edge in the plan")
            continue
        edge, layer = expected[0]
        shapes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not shapes:
            errors.append(f"port {name} has no pin")
            continue
        shape = shapes[0]
        x, y = (shape.xMin() + shape.xMax()) / 2 / scale, (shape.yMin() + shape.yMax()) / 2 / scale
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda item: item[1])[0]
        if side != edge or shape.getTechLayer().getName() != layer:
            errors.append(f"port {name} on the {side} edge in {shape.getTechLayer().getName()}, expected {edge} in {layer}")

    # supply wiring: the mesh on M8 and M9, nothing of it above M9
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        if not SUPPLY_LAYERS <= layers:
            errors.append(f"{net.getName()}: no mesh on {sorted(SUPPLY_LAYERS - layers)}")

    # every supply pin of every instance on a supply net
    unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                   for iterm in inst.getITerms()
                   if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    if unconnected:
        errors.append(f"{len(unconnected)} supply pins on no net, such as {unconnected[0]}")

    # scan chains from scan_in[i] to scan_out[i]
    flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFF")]
    if plain:
        errors.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    chained = set()
    for index in range(CHAINS):
        chain = trace(block, index, errors)
        if chain is None:
            continue
        chained.update(chain)
        clocks = {clock_of(block.findInst(name)) for name in chain}
        expected = {"clk_cfg"} if index == CHAINS - 1 else {"clk_core"}
        if clocks != expected:
            errors.append(f"chain {index} has flops on {sorted(clocks)}, expected {sorted(expected)}")
        if chain and driven_by_reset(block.findInst(chain[-1])):
            errors.append(f"chain {index} ends on the synchronizer's first stage {chain[-1]}")
        notes.append(f"chain {index}: {len(chain)} flops")
    if flops - chained:
        errors.append(f"{len(flops - chained)} scan flops are in no chain, such as {sorted(flops - chained)[0]}")


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_inst(net)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if driver.findITerm(pin) is None:
            return None
        net = driver.findITerm(pin).getNet()
    return None


def driven_by_reset(inst):
    net = inst.findITerm("D").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName() in ("rst_core_n", "rst_cfg_n")
        driver = driver_inst(net)
        if driver is None or not re.match(r"(BUF|INV|HB)", driver.getMaster().getName()):
            return False
        net = driver.findITerm("A").getNet()
    return False


def reach(net):
    """Pins and ports behind a net, through the buffers that repair inserted."""
    loads, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def trace(block, index, errors):
    start = block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    if start is None or block.findBTerm(end) is None or start.getNet() is None:
        errors.append(f"chain {index}: scan_in or scan_out is missing or unconnected")
        return None
    chain = []
    net = start.getNet()
    seen = set()
    while True:
        loads, ports = reach(net)
        if end in ports and chain:
            return chain
        following = [iterm.getInst() for iterm in loads
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen]
        if len(following) != 1:
            errors.append(f"chain {index}: breaks after {len(chain)} flops")
            return None
        flop = following[0]
        seen.add(flop.getName())
        chain.append(flop.getName())
        net = flop.findITerm("QN").getNet()
        if net is None:
            errors.append(f"chain {index}: {flop.getName()} has no QN net")
            return None


def check_settings(errors, notes):
    # the flow's routing layers: signals and clocks at most M7
    text = open("flow/place.tcl").read()
    found = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", text)
    if not found:
        errors.append("flow/place.tcl sets no signal and clock routing layers")
    for layers in found:
        if max(int(layer) for layer in layers) > SIGNAL_TOP:
            errors.append(f"routing layers {layers} go above M{SIGNAL_TOP}")
    pdn = open("flow/pdn.tcl").read()
    if not re.search(r"define_pdn_grid .*-pins \{?M9", pdn):
        errors.append("flow/pdn.tcl puts the supply pins on no M9 mesh")
    notes.append(f"routing layers {found}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py DESIGN.odb|DESIGN.def")
    path = sys.argv[1]
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), path]
        return subprocess.run(command).returncode

    errors, notes = [], []
    check(load(path), errors, notes)
    check_settings(errors, notes)
    for note in notes:
        print(note)
    for error in errors:
        print("FAIL:", error)
    print("check_floorplan:", "FAIL" if errors else "PASS", f"({len(errors)} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
