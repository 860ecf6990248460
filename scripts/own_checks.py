#!/usr/bin/env python3
"""Project checks beside sign-off, held against the pending list."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

LOGS = pathlib.Path("build/checks/own")
PENDING = pathlib.Path("signoff/pending")
FINAL = {level: f"build/{level}/6_final.odb" for level in ("igr_port", "igr_cluster")}

# Commands by key; a key fails when its command fails
COMMANDS = {
    "four_state_reset": [["make", "four-state"]],
    "shift_simulation_final": [
        ["make", "port-shift-sim", f"SHIFT_ODB_igr_port={FINAL['igr_port']}"],
        ["make", "cluster-shift-sim", f"SHIFT_ODB_igr_port={FINAL['igr_port']}",
         f"SHIFT_ODB_igr_cluster={FINAL['igr_cluster']}"],
    ],
    "flat_timing": [["make", "flat-timing"]],
    "shift_ir": [["make", "port-shift-ir"], ["make", "cluster-shift-ir"]],
}

# Layout figures by key, from the checks that scripts/check_layout.py prints
LAYOUT_KEYS = {
    "die_width": "outline",
    "die_height": "outline",
    "core_width": "outline",
    "core_height": "outline",
    "utilization": "utilization",
    "slvt_share": "slvt_share",
    "hold_area": "hold_buffer_area",
    "channels": "channel_width",
    "north_strip": "north_strip",
}
LAYOUT_LINE = re.compile(r"^check_layout: (PASS|FAIL) (\w+): (.*)$")


def log(message):
    print(f"own_checks: {message}", flush=True)


def run(key, command):
    LOGS.mkdir(parents=True, exist_ok=True)
    path = LOGS / f"{key}.log"
    start = time.time()
    with path.open("a") as output:
        output.write(f"$ {' '.join(command)}\n")
        output.flush()
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    log(f"{key}: {' '.join(command)} exit {status} in {time.time() - start:.0f} s, log {path}")
    return status, path


def layout_results(level):
    status, path = run(f"layout_{level}", ["make", "layout-check", f"DESIGN={level}"])
    results = {}
    for line in path.read_text().splitlines():
        match = LAYOUT_LINE.match(line)
        if not match:
            continue
        verdict, check, detail = match.groups()
        if check not in LAYOUT_KEYS:
            log(f"{level}: unknown layout check {check}")
            results.setdefault("layout_report", []).append(f"{level}: unknown check {check}")
            continue
        if verdict == "FAIL":
            results.setdefault(LAYOUT_KEYS[check], []).append(f"{level} {check}: {detail}")
        else:
            results.setdefault(LAYOUT_KEYS[check], [])
    if status != 0 and not any(results.values()):
        # The check stopped before it judged anything
        results["layout_report"] = [f"{level}: layout check exit {status}, see {path}"]
    for key in set(LAYOUT_KEYS.values()):
        if key not in results:
            results[key] = [f"{level}: no {key} line in {path}"]
    return results


def pending_keys():
    keys = {}
    for line in PENDING.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated keys")
    args = parser.parse_args()
    only = set(args.only.split(",")) if args.only else None

    failures = {}
    for key, commands in COMMANDS.items():
        if only and key not in only:
            continue
        for command in commands:
            status, path = run(key, command)
            if status != 0:
                failures.setdefault(key, []).append(f"{' '.join(command)} exit {status}, see {path}")
        failures.setdefault(key, [])
    if not only or only & (set(LAYOUT_KEYS.values()) | {"layout_report"}):
        for level in ("igr_port", "igr_cluster"):
            for key, problems in layout_results(level).items():
                failures.setdefault(key, []).extend(problems)

    pending = pending_keys()
    unlisted = []
    for key in sorted(failures):
        problems = failures[key]
        if not problems:
            log(f"PASS {key}")
            if key in pending:
                log(f"note: {key} passed but stands in {PENDING}")
            continue
        listed = key in pending
        log(f"FAIL {key}{' (pending)' if listed else ''}")
        for problem in problems:
            log(f"  {problem}")
        if not listed:
            unlisted.append(key)

    if unlisted:
        log(f"FAIL: not on the pending list: {', '.join(unlisted)}")
        return 1
    if any(failures.values()):
        log("OPEN: every miss is on the pending list")
        return 0
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
