#!/usr/bin/env python3
"""Four-state Icarus run of the bpf_core RTL: no X or Z on a control output after reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tb/xcheck_tb.sv"
TIMEOUT = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--inject", help="extra root module, such as a force that must make the check fail")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.exit("xcheck: FAIL, iverilog is not on PATH")
    design = json.loads(Path("design.json").read_text())
    macros = [name for name in design["bench"]["files"] if name.startswith("sim/macros/")]
    sources = design["files"] + macros + [BENCH]
    roots = ["-s", "xcheck_tb"]
    if args.inject:
        sources.append(args.inject)
        roots += ["-s", Path(args.inject).stem]
    for name in sources:
        if not Path(name).exists():
            sys.exit(f"xcheck: FAIL, {name} is missing")

    # compile
    binary = out / "xcheck_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary)] + roots + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    (out / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if re.search(r"error|sorry", line, re.I)
                  and "constant selects in always_" not in line]
        for line in errors[:10]:
            print(line)
        places = sorted({line.split(": ")[0] for line in errors if re.match(r"\S+:\d+:", line)})
        print(f"xcheck: FAIL, iverilog -g2012 cannot compile the RTL ({len(errors)} errors at {' '.join(places[:12])})")
        return 1

    # run
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL, simulation ran over {TIMEOUT} s")
        return 1
    (out / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("X at", "ID read", "STATUS", "xcheck_tb")):
            print(line)
    if result.returncode != 0 or "xcheck_tb: PASS" not in lines:
        print("xcheck: FAIL")
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
