#!/usr/bin/env python3
"""Hand-off manifest of both levels."""

import argparse
import csv
import hashlib
import os
import pathlib
import subprocess
import sys
import tomllib

LEVELS = ("igr_port", "igr_cluster")
CORNERS = ("ss", "tt", "ff")
SPEF_NOTE = "one SPEF for every corner: the final stage extracts once with the kit's rules (flow/final.tcl)"
SDC_NOTE = "written by flow/handoff_sdc.tcl from the final database with {sdc}; reads on its own (scripts/check_handoff_sdc.py)"
FIELDS = ("level", "view", "corner_or_mode", "file", "bytes", "sha256", "run", "commit", "dirty", "note")


def log(message):
    print(f"handoff_manifest: {message}", flush=True)


def expected_views():
    """Every file of the hand-off set: (level, view, corner or mode, path in the folder, note)."""
    views = []
    for level in LEVELS:
        views.append((level, "gds", "all", f"{level}/{level}.gds", ""))
        views.append((level, "lef", "all", f"{level}/{level}.lef", ""))
        for corner in CORNERS:
            views.append((level, "liberty", corner.upper(), f"{level}/{level}_{corner}.lib", ""))
        views.append((level, "netlist", "all", f"{level}/{level}.v", ""))
        views.append((level, "spef", "all", f"{level}/{level}.spef", SPEF_NOTE))

        # Take the modes from the level's sign-off configuration, one file a corner
        config = tomllib.loads(pathlib.Path(f"signoff/{level}.toml").read_text())
        for mode in config.get("mode", []):
            for corner in CORNERS:
                note = SDC_NOTE.format(sdc=" and ".join(mode["sdc"]))
                views.append((level, "sdc", f"{mode['name']} {corner.upper()}", f"{level}/{level}.{mode['name']}.{corner}.sdc", note))
    views.append(("both", "chain table", "all", "chains.rst", "copy of doc/chains.rst"))
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def revision():
    """The checkout's commit, and whether anything in it differs from that commit."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: cannot read the commit: {error}")
    return commit, "yes" if status.strip() else "no"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/handoff")
    parser.add_argument("--run", default=os.environ.get("HANDOFF_RUN", "local"), help="run name for every line")
    parser.add_argument("--list", action="store_true", help="print the files the folder must hold, and stop")
    args = parser.parse_args()

    views = expected_views()
    if args.list:
        print("\n".join(view[3] for view in views))
        return 0

    # Check that every view is there and holds something
    folder = pathlib.Path(args.folder)
    manifest = folder / "manifest.csv"
    faults = []
    for level, view, corner, name, _ in views:
        path = folder / name
        if not path.is_file():
            faults.append(f"missing {view} view of {level}: {path}")
        elif path.stat().st_size == 0:
            faults.append(f"empty {view} view of {level}: {path}")
    listed = {folder / view[3] for view in views} | {manifest}
    faults += [f"file outside the hand-off set: {path}" for path in sorted(folder.rglob("*"))
               if path.is_file() and path not in listed]
    if faults:
        for fault in faults:
            log(f"FAIL: {fault}")
        manifest.unlink(missing_ok=True)
        return 1

    # Hash and list every file
    commit, dirty = revision()
    rows = []
    total = 0
    for level, view, corner, name, note in views:
        path = folder / name
        size = path.stat().st_size
        total += size
        rows.append((level, view, corner, name, size, sha256(path), args.run, commit, dirty, note))
        log(f"{name}: {size:,} bytes")
    partial = manifest.with_suffix(".partial")
    with open(partial, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerows(rows)
    partial.replace(manifest)
    log(f"wrote {manifest}: {len(rows)} files, {total:,} bytes, run {args.run}, commit {commit[:12]}"
        f"{' with local changes' if dirty == 'yes' else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
