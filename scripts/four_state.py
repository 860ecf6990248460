#!/usr/bin/env python3
"""Four-state reset simulation of the cluster."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

BENCH = pathlib.Path("tests/four_state/four_state_tb.sv")
PROJECT_MODELS = pathlib.Path("tb/models")
PACKAGE = "igr_pkg.sv"
DESIGN = "igr_cluster"
UNCHECKED_OUTPUTS = ("scan_out",)
SIMULATION_TIMEOUT_S = 1800
SHOWN_ERRORS = 10
FINAL = re.compile(r"^four_state_tb: checked (\d+) outputs over (\d+) cycles", re.MULTILINE)
UNKNOWN = re.compile(r"^four_state_tb: X on (\w+)", re.MULTILINE)
ERROR = re.compile(r"^(?:four_state_tb: )?(?:ERROR|FATAL)\b.*$", re.MULTILINE)
PASSED = re.compile(r"^four_state_tb: PASS$", re.MULTILINE)
COMPILE_ERROR = re.compile(r": error:|\berrors? during\b|Elaboration failed|sorry:")

# Icarus notes that change no simulated value. They concern always_* processes
# made sensitive to a whole vector, assertions inside always_ff, and specify
# paths of the kit's flop models, which a simulation without -gspecify ignores.
HARMLESS = (
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"warning: System task \(\$\w+\) cannot be synthesized in an always_ff process"),
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
)


def log(message):
    print(f"four_state: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def module_outputs(path, module):
    """Output ports of a module, from its RTL header or a netlist's declarations."""
    text = path.read_text()
    found = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        return None
    names = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*\\?([\w$]+)", found.group(1))
    return sorted(set(names))


def netlist_sources(netlists, work, flow_home):
    """Netlists on the kit's cell models, as the shift simulation builds them."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import shift_sim

    project_models = sorted(PROJECT_MODELS.glob("*.v"))
    overridden = [shift_sim.MODULE.search(path.read_text()).group(1) for path in project_models]
    kit_files = shift_sim.kit_models(flow_home, work, overridden)
    flops = set()
    sources = []
    for path in netlists:
        target = work / f"{path.stem}.sim.v"
        flops.update(shift_sim.simulation_netlist(path, target))
        sources.append(target)
    wrappers = work / "flops_delayed.v"
    shift_sim.flop_wrappers(sorted(flops), kit_files, wrappers)
    return [wrappers, *sources, *project_models, *kit_files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl), for a patched copy")
    parser.add_argument("--netlist", action="append", type=pathlib.Path, default=[],
                        help="gate-level netlist in place of the RTL; give the top's and the partition's")
    parser.add_argument("--plusarg", action="append", default=[], help="bench plusarg, such as hold_port_reset=3")
    parser.add_argument("--expect-x", metavar="OUTPUTS",
                        help="comma-separated outputs that must be reported unknown, for a bad input")
    parser.add_argument("--min-cycles", type=int, default=600, help="core cycles that must be checked")
    parser.add_argument("--work", type=pathlib.Path, help="work folder (default build/checks/four_state/rtl or netlist)")
    args = parser.parse_args()

    started = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kind = "netlist" if args.netlist else "rtl"
    work = args.work or pathlib.Path("build/checks/four_state") / kind
    work.mkdir(parents=True, exist_ok=True)

    # Sources: the bench first, then the package ahead of the rest of the RTL, or the netlists
    if not BENCH.is_file():
        fail(f"missing bench {BENCH}")
    models = sorted(PROJECT_MODELS.glob("*.v"))
    if not models:
        fail(f"no simulation models in {PROJECT_MODELS}")
    if args.netlist:
        for path in args.netlist:
            if not path.is_file():
                fail(f"missing netlist {path}")
        top = next((path for path in args.netlist if module_outputs(path, DESIGN) is not None), None)
        if top is None:
            fail(f"no netlist defines {DESIGN}")
        sources = netlist_sources(args.netlist, work, flow_home)
        log(f"gate level: {', '.join(map(str, args.netlist))} on the kit's models from {flow_home}")
    else:
        rtl = pathlib.Path(args.rtl)
        files = sorted(rtl.glob("*.sv"))
        package = rtl / PACKAGE
        top = rtl / f"{DESIGN}.sv"
        for path in (package, top):
            if not path.is_file():
                fail(f"missing {path}")
        sources = [package] + [path for path in files if path != package] + models
        log(f"RTL: {len(files)} files from {rtl}, models {', '.join(path.name for path in models)}")

    # Outputs that the bench must cover: every output of the cluster but the scan outputs
    outputs = module_outputs(top, DESIGN)
    if not outputs:
        fail(f"no outputs of {DESIGN} found in {top}")
    expected = [name for name in outputs if name not in UNCHECKED_OUTPUTS]
    log(f"{DESIGN} has {len(outputs)} outputs, {len(expected)} to check ({', '.join(UNCHECKED_OUTPUTS)} left out, shift only)")

    # Compile
    binary = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb", str(BENCH), *map(str, sources)]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "compile.log").write_text(compiled.stdout)
    lines = compiled.stdout.splitlines()
    notes = [line for line in lines if any(pattern.search(line) for pattern in HARMLESS)]
    other = [line for line in lines if line not in notes]
    if compiled.returncode != 0 or any(COMPILE_ERROR.search(line) for line in other):
        for line in other[:40]:
            print(line)
        fail(f"Icarus could not compile the design, status {compiled.returncode}, log {work / 'compile.log'}")
    for line in other:
        print(line)
    log(f"compiled in {time.time() - started:.0f} s, {len(notes)} Icarus notes on sensitivity, assertions and specify paths")

    # Simulate, echoing the bench's progress
    plusargs = [f"+{plusarg}" for plusarg in args.plusarg]
    if plusargs:
        log(f"bench plusargs {' '.join(plusargs)}")
    simulated = time.time()
    # Line-buffer the simulator's output, so that its progress shows as it runs
    line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
    process = subprocess.Popen([*line_buffered, "vvp", "-n", str(binary), *plusargs], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    output = []
    shown_errors = 0
    try:
        for line in process.stdout:
            output.append(line)
            if line.startswith(("ERROR", "FATAL")):
                shown_errors += 1
                if shown_errors <= SHOWN_ERRORS:
                    print(line, end="", flush=True)
            elif line.startswith("four_state_tb:"):
                print(line, end="", flush=True)
        process.wait(timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"simulation ran past {SIMULATION_TIMEOUT_S} s")
    text = "".join(output)
    (work / "simulation.log").write_text(text)
    log(f"simulated in {time.time() - simulated:.0f} s, log {work / 'simulation.log'}")

    # Verdict
    final = FINAL.search(text)
    unknown = sorted(set(UNKNOWN.findall(text)))
    errors = ERROR.findall(text)
    problems = []
    if process.returncode != 0:
        problems.append(f"vvp ended with status {process.returncode}")
    if not final:
        problems.append("no final 'checked N outputs over M cycles' line")
    else:
        checked, cycles = int(final.group(1)), int(final.group(2))
        if checked != len(expected):
            problems.append(f"the bench checked {checked} outputs, the design has {len(expected)} to check")
        if cycles < args.min_cycles:
            problems.append(f"only {cycles} core cycles checked, at least {args.min_cycles} needed")

    if args.expect_x is not None:
        wanted = [name.strip() for name in args.expect_x.split(",") if name.strip()]
        missing = [name for name in wanted if name not in unknown]
        if problems or not wanted or missing:
            fail("; ".join(problems + [f"expected X on {', '.join(wanted) or 'nothing'}, seen on {', '.join(unknown) or 'none'}"]))
        log(f"PASS as expected: the bad input gave X on {', '.join(wanted)}"
            f" ({len(unknown)} outputs unknown in all, {len(errors)} error lines)")
        return 0

    if unknown:
        problems.append(f"X on {len(unknown)} outputs: {', '.join(unknown)}")
    if errors:
        problems.append(f"{len(errors)} error lines, first: {errors[0].strip()}")
    if not PASSED.search(text):
        problems.append("the bench did not report PASS")
    if problems:
        fail("; ".join(problems))
    log(f"PASS: {final.group(1)} outputs known over {final.group(2)} core cycles, {time.time() - started:.0f} s in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
