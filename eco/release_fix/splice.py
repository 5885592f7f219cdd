#!/usr/bin/env python3
"""Splice the release fix into release 1.2's final database (openroad -python).

Environment: RF_DB (start database), RF_LIBS (Liberty files, space separated), RF_OUT (folder for the spliced
database and the list of edits).
"""

import math
import os
import random
import re
import sys

import odb

PREFIX = "release_fix_eco"
OR_MASTER = "OR2x2_ASAP7_75t_L"
AND_MASTER = "AND2x2_ASAP7_75t_L"
INV_MASTER = "INVx1_ASAP7_75t_L"

# handshake registers gated by the synchronized core reset, and their names in the patched RTL
GATED = {
    "memory.u_slots.pkt_tready": "memory.u_slots.tready_q",
    "memory.u_verdict.verdict_valid": "memory.u_verdict.valid_q",
    "memory.u_map_cache.map_req_valid": "memory.u_map_cache.req_valid_q",
    "memory.u_map_cache.map_rsp_ready": "memory.u_map_cache.rsp_ready_q",
}
CORE_RESET = "core_reset_sync.reset_n"
LINE = "memory.u_lsu.m1_line[{}]"
LINE_BITS = 42
CROSS = "memory.u_lsu.m1_cross"
PHASE2 = "memory.u_lsu.m1_phase2"


def fail(message):
    sys.exit(f"splice: {message}")


def liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions on 0/1 integers."""
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["RF_DB"])
    block = db.getChip().getBlock()
    out = os.environ["RF_OUT"]
    functions = liberty_functions(os.environ["RF_LIBS"].split())
    edits = []

    registers = {}
    for inst in block.getInsts():
        name = inst.getName()
        if "$" in name and inst.getMaster().isSequential():
            registers[name.split("$")[0].replace("\\", "")] = inst

    def register(name):
        if name not in registers:
            fail(f"no register {name} in the start database")
        return registers[name]

    def output_net(inst):
        nets = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        return nets[0] if nets else None

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def location(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    vdd = block.findNet("VDD")
    vss = block.findNet("VSS")
    new_cells = []

    def add_cell(master_name, name, pins, near):
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        inst = odb.dbInst_create(block, master, f"{PREFIX}_{name}")
        for pin, net in pins.items():
            inst.findITerm(pin).connect(net)
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "POWER":
                iterm.connect(vdd)
            elif iterm.getMTerm().getSigType() == "GROUND":
                iterm.connect(vss)
        inst.setLocation(int(near[0]), int(near[1]))
        inst.setOrient("R0")
        inst.setPlacementStatus("PLACED")
        new_cells.append(inst)
        edits.append(f"add {inst.getName()} {master_name}")
        return inst

    def scan_only(iterm, depth=0):
        """A load that reaches nothing but scan inputs, through buffers of the chain."""
        if iterm.getMTerm().getName() == "SI":
            return True
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if depth > 8 or inst.getMaster().isSequential() or not re.match(r"(BUF|HB)", master):
            return False
        net = output_net(inst)
        loads = [t for t in net.getITerms() if t.isInputSignal()] if net is not None else []
        return bool(loads) and not net.getBTerms() and all(scan_only(t, depth + 1) for t in loads)

    def move_loads(old, new, keep):
        moved = 0
        for iterm in list(old.getITerms()):
            if not iterm.isInputSignal() or iterm.getInst() in keep or scan_only(iterm):
                continue
            iterm.disconnect()
            iterm.connect(new)
            edits.append(f"rewire {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {old.getName()} -> {new.getName()}")
            moved += 1
        if old.getBTerms():
            fail(f"net {old.getName()} drives a port directly")
        return moved

    # Reset: the synchronizer's QN or a net of its first two buffer levels with the same polarity, nearest first
    def reset_net(near):
        root = register(CORE_RESET).findITerm("QN").getNet()
        candidates = []
        frontier = [(root, 0, 0)]
        seen = set()
        while frontier:
            net, parity, depth = frontier.pop()
            if depth > 2 or net.getName() in seen:
                continue
            seen.add(net.getName())
            source = driver(net)
            if parity == 0 and source is not None:
                x, y = location(source.getInst())
                candidates.append((math.hypot(x - near[0], y - near[1]), net.getName(), net))
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if not iterm.isInputSignal() or not re.match(r"(BUF|INV)", master):
                    continue
                following = output_net(iterm.getInst())
                if following is not None:
                    frontier.append((following, parity ^ master.startswith("INV"), depth + 1))
        candidates.sort(key=lambda entry: (entry[0], entry[1]))
        return candidates[0][2]

    # handshake outputs: QN | in reset, so the register reads 0 to every functional load while the core is in reset
    for old_name, new_name in sorted(GATED.items()):
        flop = register(old_name)
        qn = flop.findITerm("QN").getNet()
        near = location(flop)
        reset = reset_net(near)
        label = new_name.split(".")[-1]
        gated = odb.dbNet_create(block, f"{PREFIX}_{label}_qn")
        gate = add_cell(OR_MASTER, f"{label}_gate", {"A": qn, "B": reset}, near)
        gate.findITerm("Y").connect(gated)
        moved = move_loads(qn, gated, {gate})
        full = flop.getName()
        flop.rename(full.replace(old_name.split(".")[-1] + "$", new_name.split(".")[-1] + "$"))
        edits.append(f"rename {full} -> {flop.getName()}")
        edits.append(f"gate {flop.getName()}/QN with {reset.getName()}: {moved} loads moved")

    # Map space top check: the net equal to (&m1_line) & m1_cross, or its complement, and its clones
    line = [register(LINE.format(bit)) for bit in range(LINE_BITS)]
    cross = register(CROSS)
    phase2 = register(PHASE2)
    sources = {inst.findITerm("QN").getNet().getName(): inst for inst in line + [cross]}
    wanted = set(sources)

    support = {}

    def support_of(net):
        name = net.getName()
        if name in support:
            return support[name]
        support[name] = None
        source = driver(net)
        if source is None:
            result = frozenset([("port", name)])
        elif source.getInst().getMaster().isSequential():
            result = frozenset([name])
        else:
            result = frozenset()
            for iterm in source.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    below = support_of(iterm.getNet())
                    result |= below if below is not None else frozenset([("loop", name)])
        support[name] = result
        return result

    cone = []
    frontier = [inst.findITerm("QN").getNet() for inst in line]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        cone.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isSequential():
                continue
            following = output_net(inst)
            if following is not None:
                frontier.append(following)
    candidates = [net for net in cone if support_of(net) == wanted]

    # Values 64 at a time: every source at 1, each one alone at 0, and random words, so that each input of an AND
    # tree over the sources is seen to decide it
    width = 64
    mask = (1 << width) - 1
    rng = random.Random(1)
    names = sorted(wanted)
    patterns = []
    for round_index in range(8):
        values = {name: 0 for name in names}
        for lane in range(width):
            if lane < 8:
                lane_zero = None
            elif lane < 8 + len(names):
                lane_zero = names[lane - 8]
            else:
                lane_zero = "random"
            for name in names:
                # QN nets: 0 where the register holds 1
                if lane_zero == "random":
                    bit = rng.random() < 0.3
                else:
                    bit = name == lane_zero
                values[name] |= int(bit) << lane
        patterns.append(values)

    def evaluate(net, values, memo):
        name = net.getName()
        if name in values:
            return values[name]
        if name in memo:
            return memo[name]
        source = driver(net)
        inst = source.getInst()
        master = inst.getMaster().getName()
        expression = functions.get(master, {}).get(source.getMTerm().getName())
        if expression is None:
            fail(f"no Liberty function for {master}/{source.getMTerm().getName()}")
        pins = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                pins[iterm.getMTerm().getName()] = evaluate(iterm.getNet(), values, memo)
        value = eval(re.sub(r"\b([A-Z]\w*)\b", lambda m: f"pins['{m.group(1)}']", expression),
                     {"__builtins__": {}}, {"pins": pins}) & mask
        memo[name] = value
        return value

    def reference(values):
        # QN nets hold the inverse of each register
        top = mask
        for inst in line + [cross]:
            top &= ~values[inst.findITerm("QN").getNet().getName()] & mask
        return top

    polarity = {}
    for net in candidates:
        same = all(evaluate(net, values, {}) == reference(values) for values in patterns)
        inverse = all(evaluate(net, values, {}) == (~reference(values) & mask) for values in patterns)
        if same or inverse:
            polarity[net.getName()] = 1 if same else 0
    hits = sum(bin(reference(values)).count("1") for values in patterns)
    if hits == 0:
        fail("no pattern sets the top check")
    roots = []
    for net in candidates:
        if net.getName() not in polarity:
            continue
        source = driver(net).getInst()
        inputs = [t.getNet().getName() for t in source.getITerms() if t.isInputSignal() and t.getNet() is not None]
        if not any(name in polarity for name in inputs):
            roots.append(net)
    if not roots:
        fail(f"no net computes the map space top check ({len(candidates)} nets with its support)")

    phase2_qn = phase2.findITerm("QN").getNet()
    for index, net in enumerate(sorted(roots, key=lambda n: n.getName())):
        near = location(driver(net).getInst())
        fixed = odb.dbNet_create(block, f"{PREFIX}_map_top_{index}")
        if polarity[net.getName()]:
            # top & ~phase2
            gate = add_cell(AND_MASTER, f"map_top_gate_{index}", {"A": net, "B": phase2_qn}, near)
            keep = {gate}
        else:
            # ~top | phase2
            phase2_net = odb.dbNet_create(block, f"{PREFIX}_phase2_{index}")
            inverter = add_cell(INV_MASTER, f"phase2_inv_{index}", {"A": phase2_qn}, near)
            inverter.findITerm("Y").connect(phase2_net)
            gate = add_cell(OR_MASTER, f"map_top_gate_{index}", {"A": net, "B": phase2_net}, near)
            keep = {gate}
        gate.findITerm("Y").connect(fixed)
        moved = move_loads(net, fixed, keep)
        edits.append(f"gate {net.getName()} ({'top' if polarity[net.getName()] else 'not top'}, driven by "
                     f"{driver(net).getInst().getName()}) with {PHASE2}: {moved} loads moved")

    # first places: each new cell at the mean of the cells that it meets, then legalised in the ECO
    for _ in range(10):
        for inst in new_cells:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 40:
                    continue
                points += [location(t.getInst()) for t in net.getITerms() if t.getInst() is not inst]
            if points:
                x = sum(p[0] for p in points) // len(points)
                y = sum(p[1] for p in points) // len(points)
                inst.setLocation(int(x), int(y))

    for net in block.getNets():
        if net.getName().startswith(PREFIX):
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            loads = [t for t in net.getITerms() if t.isInputSignal()]
            if len(drivers) != 1 or not loads:
                fail(f"net {net.getName()} has {len(drivers)} drivers and {len(loads)} loads")

    odb.write_db(db, f"{out}/bpf_core.spliced.odb")
    with open(f"{out}/splice.txt", "w") as report:
        report.write("# generated by eco/release_fix/splice.py\n")
        report.write(f"# {len(new_cells)} cells added; top check matched on {len(patterns) * width} patterns, "
                     f"{hits} of them setting it\n")
        report.write("\n".join(edits) + "\n")
    print(f"splice: {len(new_cells)} cells added, written to {out}/bpf_core.spliced.odb")


if __name__ == "__main__":
    main()
