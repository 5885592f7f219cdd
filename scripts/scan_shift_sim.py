#!/usr/bin/env python3
"""Scan shift simulation of the stitched bpf_core netlist with Icarus and the ASAP7 cell models."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_cfg"]
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = sorted(str(path) for path in Path("sim/macros").glob("*.v"))
BENCH = "tb/scan_shift_tb.sv"
SCAN_CELLS = r"(SDFH|ICG|BUF|HB|INV|TIE)"
SCAN_FLOP = """module NAME (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= (SE & ~SI) | (~D & ~SI) | (~D & ~SE);
endmodule"""
TIMEOUT = 600


class NetlistError(Exception):
    pass


class Netlist:
    """Instances and assigns of a flat structural netlist, one module."""

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.assigns = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        offset = text.index(";") + 1
        position = 0
        for statement in body.split(";"):
            start = offset + position
            position += len(statement) + 1
            words = statement.split()
            if not words or words[0] in ("input", "output", "wire", "inout"):
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=")
                self.assigns[net_name(left)] = net_name(right)
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"cannot read statement: {statement.strip()[:80]}")
            cell, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", pins):
                if net:
                    connections[pin] = net_name(net)
            self.instances[name] = (cell, connections, start, start + len(statement))

    def cell_types(self):
        types = {}
        for cell, _, _, _ in self.instances.values():
            types[cell] = types.get(cell, 0) + 1
        return types


def net_name(token):
    return token.strip()


def cell_outputs(library):
    """Output pins of every library cell, from the RVT model files."""
    outputs = {}
    for path in library:
        for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            pins = set()
            for declared in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declared.split(","))
            outputs[name] = pins
    return outputs


def rvt(cell):
    return re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_R", cell)


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, connections, _, _) in netlist.instances.items():
            pins = outputs.get(rvt(cell))
            if pins is None:
                continue
            for pin, net in connections.items():
                if pin in pins:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Follow assigns, buffers and inverters back to a port or a cell pin; returns (kind, what, inversions, cells)."""
        inversions = 0
        passed = []
        for _ in range(10000):
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net not in self.driver:
                return "port", net, inversions, passed
            name, pin = self.driver[net]
            cell, connections, _, _ = self.netlist.instances[name]
            if re.match(r"(BUF|HB)", cell):
                passed.append(cell)
                net = connections["A"]
            elif re.match(r"INV", cell):
                passed.append(cell)
                inversions += 1
                net = connections["A"]
            else:
                return "cell", (name, pin), inversions, passed
        raise NetlistError(f"loop of buffers at {net}")

    def clock(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        passed = []
        for _ in range(100):
            kind, what, inversions, cells = self.source(net)
            passed += cells
            if kind == "port":
                return what, inversions, passed
            name, _ = what
            cell, connections, _, _ = self.netlist.instances[name]
            if not cell.startswith("ICG"):
                return None, 0, passed
            passed.append(cell)
            net = connections["CLK"]
        return None, 0, passed


def trace_chains(netlist, tracer):
    """Each chain from scan_out[i] back along QN and SI to scan_in[i]."""
    fatal, errors, chains, path_cells = [], [], [], {}
    flops = {name for name, (cell, _, _, _) in netlist.instances.items() if cell.startswith("SDFH")}
    if not flops:
        raise NetlistError("no SDFH flops in the netlist")
    chained = set()
    for index in range(CHAINS):
        order, inversions = [], 0
        net = f"scan_out[{index}]"
        while True:
            kind, what, inverted, cells = tracer.source(net)
            inversions += inverted
            for cell in cells:
                path_cells[cell] = path_cells.get(cell, 0) + 1
            if kind == "port":
                if what != f"scan_in[{index}]":
                    fatal.append(f"chain {index}: reaches {what} instead of scan_in[{index}] after {len(order)} flops")
                    order = None
                break
            name, pin = what
            cell, connections, _, _ = netlist.instances[name]
            if not cell.startswith("SDFH") or pin != "QN":
                fatal.append(f"chain {index}: passes {cell} {name} pin {pin} after {len(order)} flops")
                order = None
                break
            if name in chained:
                fatal.append(f"chain {index}: reaches {name} a second time")
                order = None
                break
            chained.add(name)
            order.append(name)
            inversions += 1
            net = connections["SI"]
        if order is None:
            chains.append(None)
            continue
        order.reverse()
        chains.append({"flops": order, "inversions": inversions})

    orphans = sorted(flops - chained)
    if orphans and all(chains):
        fatal.append(f"{len(orphans)} scan flops are on no chain, such as {orphans[0]}")

    # clocks and scan enable of every chained flop
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        clocks = {}
        for name in chain["flops"]:
            _, connections, _, _ = netlist.instances[name]
            clock, inverted, cells = tracer.clock(connections["CLK"])
            for cell in cells:
                path_cells[cell] = path_cells.get(cell, 0) + 1
            key = f"{clock}{' inverted' if inverted % 2 else ''}"
            clocks[key] = clocks.get(key, 0) + 1
            kind, what, inverted, cells = tracer.source(connections["SE"])
            if kind != "port" or what != "scan_en" or inverted % 2:
                errors.append(f"chain {index}: {name} has SE from {what}")
        chain["clocks"] = clocks
        if set(clocks) != {CHAIN_CLOCKS[index]}:
            errors.append(f"chain {index}: flops on {clocks}, expected {CHAIN_CLOCKS[index]} only")
    return chains, fatal, errors, path_cells


def edit_netlist(netlist, chains, edit):
    """A bad copy of the netlist: two chain flops swapped, or one SI reconnected."""
    def flop(where):
        index, position = where
        order = chains[index]["flops"]
        if not 0 < position < len(order) - 1:
            raise NetlistError(f"edit: position {position} of chain {index} must be inside the chain")
        return order[position], order[position + 1]

    changes = {}
    if edit["edit"] == "swap":
        first, after_first = flop(edit["first"])
        second, after_second = flop(edit["second"])
        if second in (first, after_first) or first == after_second:
            raise NetlistError("edit: swapped flops must not be neighbours")
        pins = lambda name: netlist.instances[name][1]
        changes[first] = pins(second)["SI"]
        changes[second] = pins(first)["SI"]
        changes[after_first] = pins(second)["QN"]
        changes[after_second] = pins(first)["QN"]
    elif edit["edit"] == "reconnect":
        target, _ = flop(edit["flop"])
        source, _ = flop(edit["source"])
        changes[target] = netlist.instances[source][1]["QN"]
    else:
        raise NetlistError(f"edit: unknown kind {edit['edit']}")

    text = netlist.text
    pieces, last = [], 0
    for name, _ in sorted(changes.items(), key=lambda item: netlist.instances[item[0]][2]):
        _, _, start, end = netlist.instances[name]
        statement = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({changes[name]} )", text[start:end], count=1)
        pieces += [text[last:start], statement]
        last = end
    pieces.append(text[last:])
    return "".join(pieces), sorted(changes)


def function_only(block):
    """A kit model without its timing gates and specify block, which only time checks use.

    The delayed inputs are then tied to the pins, as a simulator does when it ignores the timing checks.
    """
    if "// Timing" not in block:
        return block
    head, tail = block.split("// Timing", 1)
    tail = tail.split("endspecify", 1)[1]
    declared = re.search(r"^\s*wire\s+(delayed_[^;]+);", head, re.M)
    delayed = [name.strip() for name in declared.group(1).split(",")] if declared else []
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    return head + ties + tail


def write_cells(types, library, path):
    """Run-time copy of the cell models under the netlist's _L and _R names.

    Only the cells that scan shift passes through keep their ASAP7 model. Every other logic cell drives X on its
    outputs, so the shift cannot lean on functional values, and the simulation runs about ten times faster. The
    scan flop is a behavioural model with the kit model's next-state function, which takes a third of the time.
    """
    blocks, primitives = {}, {}
    for file in library:
        text = file.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            blocks[match.group(1)] = match.group(0)
    lines = ["// generated by scripts/scan_shift_sim.py from the ASAP7 RVT models, renamed to the netlist's cells",
             "`timescale 1ns/10ps"]
    lines += primitives.values()
    missing, modelled = [], []
    for cell in sorted(types):
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines.append(f"module {cell};\nendmodule")
            continue
        if not re.search(r"_ASAP7_75t_[LR]$", cell):
            continue
        block = blocks.get(rvt(cell))
        if block is None:
            missing.append(cell)
            continue
        if cell.startswith("SDFH"):
            lines.append(SCAN_FLOP.replace("NAME", cell))
            modelled.append(cell)
            continue
        if re.match(SCAN_CELLS, cell):
            lines += ["`celldefine", function_only(block).replace(rvt(cell), cell, 1), "`endcelldefine"]
            modelled.append(cell)
            continue
        ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", block).group(1)
        inputs = ", ".join(name for declared in re.findall(r"^\s*input\s+([^;]+);", block, re.M)
                           for name in declared.replace(" ", "").split(","))
        outputs = [name for declared in re.findall(r"^\s*output\s+([^;]+);", block, re.M)
                   for name in declared.replace(" ", "").split(",")]
        lines.append(f"module {cell} ({ports});\n  input {inputs};\n  output {', '.join(outputs)};\n"
                     + "".join(f"  assign {name} = 1'bx;\n" for name in outputs) + "endmodule")
    path.write_text("\n".join(lines) + "\n")
    return missing, modelled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--edit", help="JSON file with a netlist edit that the check must reject")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    if not netlist_path.exists():
        sys.exit(f"scan_shift_sim: FAIL, {netlist_path} is missing")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("scan_shift_sim: FAIL, FLOW_HOME is not set")
    library = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_FILES]
    for path in library + [Path(BENCH)]:
        if not path.exists():
            sys.exit(f"scan_shift_sim: FAIL, {path} is missing")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.exit("scan_shift_sim: FAIL, iverilog is not on PATH")

    # chains from the netlist
    try:
        netlist = Netlist(netlist_path.read_text())
        outputs = cell_outputs(library)
        tracer = Tracer(netlist, outputs)
        chains, fatal, errors, path_cells = trace_chains(netlist, tracer)
        if args.edit:
            if fatal:
                raise NetlistError("the netlist to edit has broken chains: " + fatal[0])
            edit = json.loads(Path(args.edit).read_text())
            text, changed = edit_netlist(netlist, chains, edit)
            netlist_path = out / "bpf_core.edited.v"
            netlist_path.write_text(text)
            print(f"scan_shift_sim: {edit['edit']} edit of {', '.join(changed)} written to {netlist_path}")
            netlist = Netlist(text)
            tracer = Tracer(netlist, outputs)
            chains, fatal, errors, path_cells = trace_chains(netlist, tracer)
    except NetlistError as error:
        sys.exit(f"scan_shift_sim: FAIL, {error}")

    # cell types
    types = netlist.cell_types()
    with open(out / "cell_types.txt", "w") as report:
        report.write(f"# generated by scripts/scan_shift_sim.py from {args.netlist}\n")
        for cell, count in sorted(types.items()):
            report.write(f"{cell} {count}{'  scan path' if cell in path_cells or cell.startswith('SDFH') else ''}\n")
    scan_types = sorted({cell for cell in types if cell.startswith("SDFH")} | set(path_cells))
    print(f"scan_shift_sim: {len(types)} cell types, on scan data and clock paths: {' '.join(scan_types)}")

    for index, chain in enumerate(chains):
        if chain:
            print(f"chain {index}: {len(chain['flops'])} flops, {chain['inversions']} inversions, "
                  f"clocks {chain['clocks']}")
    for error in fatal + errors:
        print("FAIL:", error)
    if fatal:
        print("scan_shift_sim: FAIL, chains cannot be traced, no simulation run")
        return 1

    # simulation
    cells = out / "asap7_cells.v"
    missing, modelled = write_cells(types, library, cells)
    if missing:
        print(f"scan_shift_sim: FAIL, no model for {' '.join(missing)}")
        return 1
    unmodelled = sorted(set(path_cells) - set(modelled))
    if unmodelled:
        print(f"scan_shift_sim: FAIL, scan paths pass {' '.join(unmodelled)}, which the bench models as X")
        return 1
    print(f"scan_shift_sim: ASAP7 models for {' '.join(modelled)}, every other logic cell drives X")
    binary = out / "scan_shift_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       BENCH, str(netlist_path), str(cells)] + MACRO_MODELS
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=TIMEOUT)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print("scan_shift_sim: FAIL, iverilog could not compile the bench")
        return 1
    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['inversions'] % 2}"]
    try:
        result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"scan_shift_sim: FAIL, simulation ran over {TIMEOUT} s")
        return 1
    (out / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("chain", "MISMATCH", "scan_shift_tb")):
            print(line)
    passed = result.returncode == 0 and "scan_shift_tb: PASS" in lines and not any("FAIL" in line for line in lines)
    print(f"scan_shift_sim: simulation took {time.time() - started:.0f} s, log in {out / 'sim.log'}")
    if errors or not passed:
        print("scan_shift_sim: FAIL")
        return 1
    print("scan_shift_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
