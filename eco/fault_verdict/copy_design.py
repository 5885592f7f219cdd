#!/usr/bin/env python3
"""Make the patched copy of the design for an ECO.

Copies rtl/, tb/, model/, tests/, sim/ and design.json into OUT/design, applies the patches there in order, writes
the copy's test cases with its own generator, and writes OUT/design.json: the copy's design.json with every path
under OUT/design and each bench run reading its cases from the copy. The released sources are only read.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

PARTS = ["rtl", "tb", "model", "tests", "sim", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    # the copy's own build folder stays, so that its synthesis and final views survive a new copy
    copy = out / "design"
    copy.mkdir(parents=True, exist_ok=True)
    for part in PARTS:
        source = Path(part)
        target = copy / part
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
        if source.is_dir():
            shutil.copytree(source, copy / part, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, copy / part)

    for name in args.patches:
        patch = Path(name).resolve()
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=copy, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "rej" in result.stdout:
            sys.exit(f"copy_design: {name} does not apply cleanly:\n{result.stdout}{result.stderr}")

    result = subprocess.run([sys.executable, "tests/gen_cases.py"], cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"copy_design: the copy's case generator failed:\n{result.stdout}{result.stderr}")

    design = json.loads((copy / "design.json").read_text())
    prefix = copy.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    bench["data"] = [prefix + name for name in bench.get("data", [])]
    bench["plusargs"] = [f"{run} +cases={prefix}tests/cases/" for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if key in design and not design[key].startswith("doc/"):
            design[key] = prefix + design[key]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {copy} patched, cases written, {out / 'design.json'} written")


if __name__ == "__main__":
    main()
