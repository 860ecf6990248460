#!/usr/bin/env python3
"""Flat timing of the cluster across its partitions."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

SCRIPT = pathlib.Path("flow/flat_timing.tcl")
CORNERS = ("SS", "FF")
MODES = ("func", "capture", "shift")
REPORTS = {"setup_worst.rpt": "worst", "hold_worst.rpt": "worst",
           "boundary.rpt": "boundary", "registers.rpt": "registers"}
FIGURE = re.compile(r"^flat: (\w+)(?: (.*))?$")
MESSAGE = re.compile(r"^(Warning|Error)\b")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCKED = re.compile(r"clocked by (\S+?)\)")
PARTITION = re.compile(r"^(u_port\d+)/")
PRINTING = threading.Lock()


def log(message):
    with PRINTING:
        sys.stdout.write(f"flat_timing: {message}\n")
        sys.stdout.flush()


class Session:
    def __init__(self, corner, mode, folder):
        self.corner = corner
        self.mode = mode
        self.folder = folder
        self.figures = {}
        self.check_setup = []
        self.messages = []
        self.paths = {"worst": [], "boundary": [], "registers": []}
        self.problems = []
        self.seconds = None

    @property
    def name(self):
        return f"{self.corner} {self.mode}"

    def problem(self, kind, text):
        self.problems.append({"kind": kind, "session": self.name, "text": text})


def number(text):
    return None if text == "none" else float(text)


def count_and_names(text):
    words = text.split()
    return {"count": int(words[0]), "names": words[1:]}


# How each figure line of the session is read
FIGURES = {
    "corner": str, "mode": str, "clocks": str, "sdc": str, "done": str,
    "partitions": count_and_names, "unannotated_drivers": count_and_names,
    "instances": int, "edge_pins": int, "partially_unannotated_drivers": int,
    "unannotated_unloaded_drivers": int, "unconstrained_endpoints": int,
    "parasitics": lambda text: None if text == "none" else text.split(),
    "clock_names": lambda text: text.split(),
    "setup_wns": number, "hold_wns": number, "setup_tns": float, "hold_tns": float,
    "setup_violations": int, "hold_violations": int,
    "seconds": int, "seconds_link": int, "seconds_read": int, "seconds_sdc": int,
    "seconds_slack": int, "seconds_worst": int,
}


def parse_log(session, text):
    """Read the figure lines of a session; any other line is a fault."""
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if MESSAGE.match(line):
            session.messages.append(line.strip())
            continue
        match = FIGURE.match(line)
        if not match:
            session.problem("parse", f"sta.log line {line_number} not understood: {line.strip()[:160]}")
            continue
        key, value = match.group(1), match.group(2) or ""
        try:
            if key == "check_setup":
                count, message = value.split(" ", 1)
                session.check_setup.append({"count": int(count), "message": message})
            elif key == "icg_arcs_mended":
                session.figures.setdefault(key, {})[value.split()[0]] = int(value.split()[1])
            elif key in FIGURES:
                session.figures[key] = FIGURES[key](value)
            else:
                raise ValueError("unknown figure")
        except (ValueError, IndexError) as error:
            session.problem("parse", f"sta.log line {line_number} ({key}) not understood: {error}: {line.strip()[:160]}")


def parse_paths(session, path, scope):
    """Read the path headers and slacks of one report_checks file."""
    lines = path.read_text().splitlines()
    current = None
    field = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path.name} line {line_number}"
        if not line.strip():
            continue
        if line.startswith("No paths found."):
            continue
        heading = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$", line)
        if heading:
            key, value = heading.groups()
            if key == "Startpoint":
                if current is not None:
                    session.problem("parse", f"{where}: a path has no slack line")
                current = {"scope": scope, "report": path.name}
            elif current is None:
                session.problem("parse", f"{where}: {key} outside a path")
                continue
            words = value.split(" ", 1)
            field = {"Startpoint": "startpoint", "Endpoint": "endpoint",
                     "Path Group": "group", "Path Type": "type"}[key]
            current[field] = words[0] if field in ("startpoint", "endpoint") else value.strip()
            if len(words) > 1:
                clock = CLOCKED.search(words[1])
                if clock:
                    current[field + "_clock"] = clock.group(1)
            continue
        if current is None:
            session.problem("parse", f"{where} outside a path: {line.strip()[:160]}")
            continue
        if line.startswith(" ") and line.strip().startswith("(") and field in ("startpoint", "endpoint"):
            clock = CLOCKED.search(line)
            if clock:
                current[field + "_clock"] = clock.group(1)
            field = None
            continue
        field = None
        slack = SLACK.match(line)
        if slack:
            current["slack_ps"] = float(slack.group(1))
            missing = [key for key in ("startpoint", "endpoint", "group", "type") if key not in current]
            if missing:
                session.problem("parse", f"{where}: a path without {', '.join(missing)}")
            elif current["type"] not in ("max", "min"):
                session.problem("parse", f"{where}: path type {current['type']}")
            else:
                current["check"] = "setup" if current.pop("type") == "max" else "hold"
                for end in ("startpoint", "endpoint"):
                    inside = PARTITION.match(current[end])
                    current[end + "_partition"] = inside.group(1) if inside else None
                session.paths[scope].append(current)
            current = None
    if current is not None:
        session.problem("parse", f"{path.name}: the last path has no slack line")


def judge(session):
    figures = session.figures
    for key in ("setup_wns", "hold_wns", "setup_tns", "hold_tns", "unconstrained_endpoints", "done"):
        if key not in figures:
            session.problem("parse", f"no {key} figure in the log")
    if figures.get("corner") != session.corner or figures.get("mode") != session.mode:
        session.problem("parse", f"the log is of {figures.get('corner')} {figures.get('mode')}")
    for check in ("setup", "hold"):
        wns = figures.get(f"{check}_wns", 0.0)
        if wns is None:
            session.problem("no-paths", f"no {check} path is timed")
        elif wns < 0:
            tns = figures.get(f"{check}_tns", 0.0)
            endpoints = figures.get(f"{check}_violations")
            session.problem(f"negative-{check}", f"{check} WNS {wns:.2f} ps, TNS {tns:.2f} ps, {endpoints} endpoints")
    if figures.get("unconstrained_endpoints"):
        session.problem("unconstrained", f"{figures['unconstrained_endpoints']} unconstrained endpoints")
    for item in session.check_setup:
        session.problem("check-setup", f"{item['message']} ({item['count']})")
    unannotated = figures.get("unannotated_drivers", {"count": 0})
    if unannotated["count"] or figures.get("partially_unannotated_drivers"):
        session.problem("annotation", f"{unannotated['count']} loaded drivers without parasitics "
                                      f"({', '.join(unannotated['names'][:3])}), "
                                      f"{figures.get('partially_unannotated_drivers', 0)} partly annotated")


def run_session(session, environment, threads, sta):
    session.folder.mkdir(parents=True, exist_ok=True)
    for stale in [session.folder / "sta.log", *(session.folder / name for name in REPORTS)]:
        stale.unlink(missing_ok=True)
    logfile = session.folder / "sta.log"
    log(f"start {session.name}")
    started = time.time()
    with logfile.open("w") as stream:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    session.seconds = round(time.time() - started)
    parse_log(session, logfile.read_text(errors="replace"))
    for line in session.messages:
        session.problem("message", line)
    if result.returncode != 0 or "done" not in session.figures:
        session.problem("session", f"sta stopped with exit code {result.returncode}, see {logfile}")
    else:
        for name, scope in REPORTS.items():
            report = session.folder / name
            if report.exists():
                parse_paths(session, report, scope)
            else:
                session.problem("parse", f"no report {report}")
        judge(session)
    figures = session.figures
    state = "ok" if not session.problems else f"{len(session.problems)} problems"
    log(f"{session.name} finished in {session.seconds} s: setup WNS {figures.get('setup_wns')} ps, "
        f"hold WNS {figures.get('hold_wns')} ps, unconstrained {figures.get('unconstrained_endpoints')}, {state}")
    return session


def spef_table(values, option):
    table = {}
    for value in values or []:
        corner, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"flat_timing: {option} takes CORNER=PATH, not {value}")
        table[corner.upper()] = pathlib.Path(path)
    return table


def summary_text(result):
    linked = f"{result['partitions']} partitions linked" if result["partitions"] else "no session linked"
    lines = [f"Flat timing of igr_cluster, {linked} from their netlists",
             f"Parasitics: {result['parasitics']}, clocks {result['clocks']}, times in ps", ""]
    lines.append(f"{'corner':<7}{'mode':<9}{'setup WNS':>11}{'setup TNS':>15}{'hold WNS':>10}{'hold TNS':>13}"
                 f"{'unconstr.':>11}{'seconds':>9}")
    for session in result["sessions"]:
        figures = session["figures"]

        def show(key, width):
            value = figures.get(key)
            text = "-" if value is None else f"{value:.2f}" if isinstance(value, float) else str(value)
            return f"{text:>{width}}"

        lines.append(f"{session['corner']:<7}{session['mode']:<9}{show('setup_wns', 11)}{show('setup_tns', 15)}"
                     f"{show('hold_wns', 10)}{show('hold_tns', 13)}{show('unconstrained_endpoints', 11)}"
                     f"{session['seconds'] if session['seconds'] is not None else '-':>9}")
    for scope, title in (("registers", "Worst paths between registers across a partition's pins"),
                         ("boundary", "Worst paths through a partition's pins")):
        lines += ["", title]
        for session in result["sessions"]:
            for check in ("setup", "hold"):
                paths = [path for path in session["paths"][scope] if path["check"] == check]
                if paths:
                    worst = min(paths, key=lambda path: path["slack_ps"])
                    lines.append(f"  {session['corner']} {session['mode']:<8}{check:<6}{worst['slack_ps']:>9.2f}  "
                                 f"{worst['startpoint']} -> {worst['endpoint']}")
    lines += ["", f"Result: {'PASS' if not result['problems'] else 'FAIL'}"]
    groups = {}
    for problem in result["problems"]:
        groups.setdefault((problem["kind"], problem["text"]), []).append(problem["session"] or "inputs")
    lines += [f"  {kind}: {text} ({', '.join(sessions)})" for (kind, text), sessions in groups.items()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist-top", type=pathlib.Path, required=True)
    parser.add_argument("--netlist-port", type=pathlib.Path, required=True)
    parser.add_argument("--spef-top", action="append", metavar="CORNER=PATH")
    parser.add_argument("--spef-port", action="append", metavar="CORNER=PATH")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics")
    parser.add_argument("--clocks", choices=("propagated", "ideal"),
                        help="default: propagated with parasitics, ideal without")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--sdc-dir", type=pathlib.Path, default=pathlib.Path("flow/sdc"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--paths", type=int, default=3, help="paths reported for each clock group")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--expect-fail", metavar="KIND",
                        help="pass only when the run fails with a problem of this kind")
    args = parser.parse_args()

    corners = [corner.upper() for corner in args.corners]
    spef_top = spef_table(args.spef_top, "--spef-top")
    spef_port = spef_table(args.spef_port, "--spef-port")
    clocks = args.clocks or ("ideal" if args.no_spef else "propagated")
    result = {"design": "igr_cluster", "netlist_top": str(args.netlist_top), "netlist_port": str(args.netlist_port),
              "parasitics": "none (--no-spef)" if args.no_spef else "SPEF of the top and of every partition copy",
              "clocks": clocks, "partitions": None, "seconds": None, "sessions": [], "problems": []}
    if args.no_spef:
        log("no parasitics are read (--no-spef): wire delays and loads are left out")

    # Check every input before the first session
    inputs = [args.netlist_top, args.netlist_port, SCRIPT]
    inputs += [args.sdc_dir / f"igr_cluster.{mode}.sdc" for mode in args.modes]
    if not args.no_spef:
        for corner in corners:
            for table, option in ((spef_top, "--spef-top"), (spef_port, "--spef-port")):
                if corner not in table:
                    result["problems"].append({"kind": "missing-input", "session": None,
                                               "text": f"no {option} for corner {corner}"})
                else:
                    inputs.append(table[corner])
    for path in inputs:
        if not path.is_file():
            result["problems"].append({"kind": "missing-input", "session": None, "text": f"{path} does not exist"})
    for problem in result["problems"]:
        log(f"missing input: {problem['text']}")

    # Run each corner and mode in a session of its own
    if not result["problems"]:
        sessions = []
        for corner in corners:
            for mode in args.modes:
                session = Session(corner, mode, args.out / f"{corner}_{mode}")
                environment = dict(os.environ, CORNER=corner, MODE=mode, CLOCKS=clocks,
                                   NETLIST_TOP=str(args.netlist_top), NETLIST_PORT=str(args.netlist_port),
                                   SPEF_TOP="" if args.no_spef else str(spef_top[corner]),
                                   SPEF_PORT="" if args.no_spef else str(spef_port[corner]),
                                   SDC=str(args.sdc_dir / f"igr_cluster.{mode}.sdc"),
                                   FLAT_REPORTS=str(session.folder), FLAT_PATHS=str(args.paths))
                sessions.append((session, environment))
        log(f"{len(sessions)} sessions, {args.jobs} at a time, {args.threads} threads each")
        started = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            done = list(pool.map(lambda item: run_session(item[0], item[1], args.threads, args.sta), sessions))
        result["seconds"] = round(time.time() - started)
        log(f"all sessions finished in {result['seconds']} s")
        for session in done:
            result["sessions"].append({"corner": session.corner, "mode": session.mode, "folder": str(session.folder),
                                       "seconds": session.seconds, "figures": session.figures,
                                       "check_setup": session.check_setup, "messages": session.messages,
                                       "paths": session.paths, "problems": session.problems})
            result["problems"] += session.problems
            result["partitions"] = session.figures.get("partitions", {}).get("count", result["partitions"])

    # Write the record and the summary
    args.out.mkdir(parents=True, exist_ok=True)
    result["status"] = "fail" if result["problems"] else "pass"
    (args.out / "flat_timing.json").write_text(json.dumps(result, indent=1) + "\n")
    summary = summary_text(result)
    (args.out / "flat_timing.txt").write_text(summary)
    print(summary, end="")
    log(f"wrote {args.out / 'flat_timing.json'} and {args.out / 'flat_timing.txt'}")

    if args.expect_fail:
        kinds = {problem["kind"] for problem in result["problems"]}
        if args.expect_fail in kinds:
            log(f"failed with {args.expect_fail}, as expected")
            return 0
        log(f"expected a failure of kind {args.expect_fail}, got {sorted(kinds) or 'a pass'}")
        return 1
    return 1 if result["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
