#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""

import hashlib
import pathlib
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        total.update(pathlib.Path(path).read_bytes())
        total.update(b"\0")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    inputs = sorted(set(sys.argv[2:]))
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    value = digest(inputs) + "\n"

    # Leave the stamp's date alone when nothing changed, so make keeps the
    # stage even though a fresh checkout gives every input a new date
    if stamp.is_file() and stamp.read_text() == value:
        print(f"stamp: {stamp} unchanged ({len(inputs)} inputs)")
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} renewed ({len(inputs)} inputs)")


if __name__ == "__main__":
    main()
