#!/usr/bin/env python3
"""Write a hash of a stage's inputs, touching the stamp only when the hash changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for var in sorted(args.var):
        digest.update(var.encode() + b"\0")
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"

    stamp = Path(args.stamp)
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
