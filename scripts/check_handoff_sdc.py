#!/usr/bin/env python3
"""Read each hand-off constraint file on its own, in a fresh timer session."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import handoff_manifest  # noqa: E402

TIMER = ["sta", "-no_init", "-no_splash", "-exit"]
SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "check_sdc.tcl"
TROUBLE = re.compile(r"\b(WARNING|ERROR|Error|Warning)\b")
TIMEOUT = 900


def log(message):
    print(f"check_handoff_sdc: {message}", flush=True)


def read_alone(sdc, corner, netlist, top, views=()):
    """The faults of one file: its session's failure, or warnings and errors from its read on."""
    for needed in [sdc, netlist, *views]:
        if not pathlib.Path(needed).is_file():
            return [f"missing {needed}"]
    absolute = lambda path: str(pathlib.Path(path).resolve())
    environment = dict(os.environ, CORNER=corner, NETLIST=absolute(netlist), TOP=top, SDC=absolute(sdc),
                       VIEWS=" ".join(map(absolute, views)))

    # Run the timer in an empty folder, so that no path of the project resolves
    try:
        with tempfile.TemporaryDirectory(prefix="check_handoff_sdc.") as scratch:
            run = subprocess.run(TIMER + [str(SCRIPT)], env=environment, cwd=scratch, capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"the timer did not finish: {error}"]
    lines = (run.stdout + run.stderr).splitlines()
    started = next((number for number, line in enumerate(lines) if line.startswith("check_sdc: reading")), None)
    if started is None:
        return [f"the session stopped before the file was read (exit {run.returncode}): {' | '.join(lines[-5:])}"]
    faults = [line.strip() for line in lines[started + 1:] if TROUBLE.search(line)]
    if run.returncode != 0:
        faults.append(f"the session ended with exit {run.returncode}")
    if not any(line.startswith("check_sdc: ") and "clocks:" in line for line in lines):
        faults.append("the session did not reach its end")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/handoff", help="hand-off folder, as make handoff fills it")
    parser.add_argument("--sdc", type=pathlib.Path, help="check this one file instead of the folder")
    parser.add_argument("--netlist", type=pathlib.Path, help="with --sdc: the netlist")
    parser.add_argument("--top", help="with --sdc: the netlist's top module")
    parser.add_argument("--corner", default="ss", help="with --sdc: the Liberty corner")
    args = parser.parse_args()

    # List the files: one given, or every constraint file of the hand-off set
    folder = pathlib.Path(args.folder)
    if args.sdc:
        if not (args.netlist and args.top):
            parser.error("--sdc needs --netlist and --top")
        files = [(args.sdc, args.corner, args.netlist, args.top, [])]
    else:
        files = []
        for level, view, case, name, _ in handoff_manifest.expected_views():
            if view != "sdc":
                continue
            corner = case.split()[-1].lower()
            views = [folder / "igr_port" / f"igr_port_{corner}.lib"] if level == "igr_cluster" else []
            files.append((folder / name, corner, folder / level / f"{level}.v", level, views))
        if not files:
            log("FAIL: the hand-off set lists no constraint file")
            return 1

    # Read each one in a session of its own
    failed = 0
    for sdc, corner, netlist, top, views in files:
        faults = read_alone(sdc, corner, netlist, top, views)
        if faults:
            failed += 1
            log(f"FAIL: {sdc} does not read on its own with {netlist} at {corner.upper()}:")
            for fault in faults[:10]:
                log(f"  {fault}")
            if len(faults) > 10:
                log(f"  and {len(faults) - 10} more")
        else:
            log(f"{sdc} reads on its own with {netlist} at {corner.upper()}")
    if failed:
        log(f"FAIL: {failed} of {len(files)} constraint files do not read on their own")
        return 1
    log(f"all {len(files)} constraint files read on their own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
