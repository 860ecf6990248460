#!/usr/bin/env python3
"""Verdict of a whole sign-off run: both levels and the own checks."""

import json
import pathlib
import sys


def main(paths):
    if len(paths) != 4:
        print("signoff_verdict: give the two levels' report.json and the two own-check status files")
        return 2
    ok = True

    # Each level's sign-off verdict
    for path in map(pathlib.Path, paths[:2]):
        try:
            report = json.loads(path.read_text())
            verdict = report["verdict"]
            name = report.get("name", path.parent.name)
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff_verdict: {path}: no verdict ({error})")
            ok = False
            continue
        print(f"signoff_verdict: {name}: SIGNOFF {verdict}")
        ok = ok and verdict == "PASS"

    # The own checks' exit status
    for path in map(pathlib.Path, paths[2:]):
        try:
            status = int(path.read_text().strip())
        except (OSError, ValueError) as error:
            print(f"signoff_verdict: {path}: no status ({error})")
            ok = False
            continue
        print(f"signoff_verdict: own checks {path.stem}: exit {status}")
        ok = ok and status == 0

    print(f"signoff_verdict: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
