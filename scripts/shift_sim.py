#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PROJECT_MODELS = pathlib.Path("tb/models")
BENCH = pathlib.Path("tests/scan/shift_tb.sv")
NETLIST_SCRIPT = pathlib.Path("tests/scan/write_netlist.tcl")
CELL = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)(L|SL|R)(\s)", re.MULTILINE)
FLOP = re.compile(r"^(SDF|DFF)\w+_ASAP7_75t_R$")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]$.]+)\s*;", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)", re.MULTILINE)
CLUSTER_CLOCKS = {"clk_core": "clk_core", "clk_fabric": "clk_fabric"}
PARTITION_CLOCKS = {"clk": "clk_shift"}
TEST_PORTS = ("test_mode", "scan_en", "scan_in", "scan_out", "scan_phase")
SHIFT_PERIOD_PS = 4848.485


def log(message):
    print(f"shift_sim: {message}", flush=True)


def run(command, env=None, logfile=None):
    """Run a tool, keep its output in a log, and echo its progress lines."""
    started = time.time()
    process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    for line in process.stdout:
        lines.append(line)
        if line.startswith(("write_netlist:", "shift_tb:")):
            print(line, end="", flush=True)
    process.wait()
    if logfile:
        pathlib.Path(logfile).write_text("".join(lines))
    if process.returncode != 0:
        sys.stdout.write("".join(lines[-30:]))
        sys.exit(f"shift_sim: {command[0]} failed with status {process.returncode}")
    return "".join(lines), time.time() - started


def chain_lengths(report_path, block_reports):
    """Total length of every chain, with block segments taken from the block's own report."""
    report = json.loads(pathlib.Path(report_path).read_text())
    lengths = {}
    for chain in report["chains"]:
        total = 0
        for segment in chain["segments"]:
            if "flops" in segment:
                total += len(segment["flops"])
                continue
            master = segment["master"]
            if master not in block_reports:
                sys.exit(f"shift_sim: no chain report given for block {master}")
            block = json.loads(pathlib.Path(block_reports[master]).read_text())
            total += next(c["length"] for c in block["chains"] if c["chain"] == segment["block_chain"])
        lengths[chain["chain"]] = total
    return report, lengths


def break_point(report, chain_index):
    """Pins that break the chain: skip its middle top-level flop, or feed its block from another chain."""
    chain = next(c for c in report["chains"] if c["chain"] == chain_index)
    flops = [name for segment in chain["segments"] for name in segment.get("flops", [])]
    if len(flops) >= 3:
        middle = len(flops) // 2
        return f"{flops[middle + 1]}/SI", f"{flops[middle - 1]}/QN", "skips one flop"
    block = next(segment for segment in chain["segments"] if "block" in segment)
    other = (block["block_chain"] + 1) % 4
    return (f"{block['block']}/scan_in[{block['block_chain']}]", f"{block['block']}/scan_in[{other}]",
            f"takes the scan input of block chain {other}")


def write_netlist(odb, netlist, work, break_pins=None):
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    if break_pins:
        env["SCAN_BREAK_PIN"], env["SCAN_BREAK_SOURCE"] = break_pins
    threads = os.environ.get("THREADS", "2")
    _, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(NETLIST_SCRIPT)],
                     env=env, logfile=work / f"{netlist.stem}.log")
    log(f"wrote {netlist} in {seconds:.0f} s")


def simulation_netlist(netlist, target):
    """Map every threshold flavour to the kit's models and give each flop a 1 ps clock-to-output."""
    text = CELL.sub(lambda m: f"{m.group(1)}{m.group(2)}R{m.group(4)}", netlist.read_text())
    flops = sorted({m for m in re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.MULTILINE) if FLOP.match(m)})
    text = re.sub(r"^(\s*)(" + "|".join(flops) + r")(\s)", r"\1\2_delayed\3", text, flags=re.MULTILINE) if flops else text
    target.write_text(text)
    return flops


def kit_models(flow_home, work, overridden):
    """The kit's model files, less the modules that the project models replace."""
    files = []
    for library in KIT_LIBRARIES:
        path = next((pathlib.Path(flow_home) / KIT_MODELS).glob(f"asap7sc7p5t_{library}_RVT_TT_*.v"))
        text = path.read_text()
        pattern = re.compile(r"^module\s+(" + "|".join(overridden) + r")\b.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
        if pattern.search(text):
            filtered = work / f"{path.stem}.models.v"
            filtered.write_text(pattern.sub("", text))
            files.append(filtered)
        else:
            files.append(path)
    return files


def flop_wrappers(flops, kit_files, target):
    """Wrap each flop model so that its output changes 1 ps after the clock edge.

    Clock buffers are zero-delay in the models, so without this a flop behind
    a deeper branch of the tree would sample its neighbour's new value."""
    headers = {}
    for path in kit_files:
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(), re.MULTILINE | re.DOTALL):
            headers[match.group(1)] = (match.group(2), match.group(3))
    lines = ["// Flop models with a clock-to-output delay, generated by scripts/shift_sim.py", "`timescale 1ps / 1fs", ""]
    for flop in flops:
        ports, body = headers[flop]
        names = [name.strip() for name in ports.split(",")]
        outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.MULTILINE)
        outputs = [name.strip() for group in outputs for name in group.split(",")]
        inputs = [name for name in names if name not in outputs]
        lines.append(f"module {flop}_delayed ({', '.join(names)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(name + '_cell' for name in outputs)};")
        connections = [f".{name}({name}_cell)" if name in outputs else f".{name}({name})" for name in names]
        lines.append(f"  {flop} model ({', '.join(connections)});")
        for name in outputs:
            lines.append(f"  assign #1 {name} = {name}_cell;")
        lines.append("endmodule")
        lines.append("")
    target.write_text("\n".join(lines))


def dut_include(netlist, design, cluster, block_modules, target):
    """Instance of the design with the test ports on the bench and every other input held inactive."""
    text = netlist.read_text()
    clocks = CLUSTER_CLOCKS if cluster else PARTITION_CLOCKS
    connections = []
    for direction, _, name in PORT.findall(text):
        if name in clocks:
            connections.append(f".{name}({clocks[name]})")
        elif name in TEST_PORTS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "'1" if name.endswith(("_n", "resetn")) else "'0"
            connections.append(f".{name}({value})")
    blocks = []
    for module in block_modules:
        blocks += sorted(set(re.findall(rf"^\s*{module}\s+(\w+)\s*\(", text, re.MULTILINE)))
    lines = ["// Design under test, generated by scripts/shift_sim.py", f"{design} dut ("]
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    lines.append("")
    lines.append("task automatic dump_scopes();")
    lines.append("  $dumpvars(1, dut);")
    for block in blocks:
        lines.append(f"  $dumpvars(1, dut.{block});")
    lines.append("endtask")
    target.write_text("\n".join(lines) + "\n")
    return ["shift_tb.dut"] + [f"shift_tb.dut.{block}" for block in blocks]


def activity(vcd, netlists, window_ps, shift_period_ps):
    """Toggles per net and shift cycle in the window, over all nets and over the flops' outputs."""
    flop_outputs = set()
    for netlist in netlists:
        for match in re.finditer(r"^\s*(?:SDF|DFF)\w+\s+\S+\s*\((.*?)\);", netlist.read_text(), re.MULTILINE | re.DOTALL):
            output = re.search(r"\.QN\(([^()]+?)\s*\)", match.group(1))
            if output:
                flop_outputs.add(output.group(1).strip().lstrip("\\"))
    names = {}
    changes = {}
    first = None
    now = None
    with open(vcd) as stream:
        for line in stream:
            if line.startswith("$var"):
                fields = line.split()
                names.setdefault(fields[3], fields[4].lstrip("\\"))
                changes.setdefault(fields[3], 0)
            elif line.startswith("#"):
                now = int(line[1:])
                first = now if first is None else first
            elif now is not None and now != first and line.strip() and not line.startswith("$"):
                code = line[1:].strip() if line[0] in "01xzXZ" else line.split()[-1]
                if code in changes:
                    changes[code] += 1
    cycles = (window_ps[1] - window_ps[0]) / shift_period_ps
    if not changes or cycles <= 0:
        return None
    flop_codes = [code for code, name in names.items() if name in flop_outputs]
    return {
        "window_ps": window_ps,
        "shift_cycles": round(cycles),
        "shift_period_ps": shift_period_ps,
        "nets": len(changes),
        "toggle_rate": sum(changes.values()) / len(changes) / cycles,
        "flop_outputs": len(flop_codes),
        "flop_toggle_rate": sum(changes[code] for code in flop_codes) / max(1, len(flop_codes)) / cycles,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=["igr_port", "igr_cluster"])
    parser.add_argument("--odb", help="stitched database (default build/DESIGN/5_1_stitch.odb)")
    parser.add_argument("--chains", help="chain report (default build/DESIGN/reports/scan_chains.json)")
    parser.add_argument("--block-odb", default="build/igr_port/5_1_stitch.odb", help="partition database, for the cluster")
    parser.add_argument("--block-chains", default="build/igr_port/reports/scan_chains.json", help="partition chain report")
    parser.add_argument("--break-chain", type=int, help="break this chain in a copy of the netlist")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if exactly the broken chain fails")
    parser.add_argument("--checked", type=int, default=96, help="bits checked at each scan_out")
    parser.add_argument("--activity", action="store_true",
                        help="shift random data through the whole chains and dump a VCD window for shift-mode power")
    parser.add_argument("--vcd-cycles", type=int, default=64, help="shift cycles in the activity window")
    parser.add_argument("--work", help="work folder (default build/scan/DESIGN)")
    args = parser.parse_args()

    design = args.design
    cluster = design == "igr_cluster"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    odb = pathlib.Path(args.odb or f"build/{design}/5_1_stitch.odb")
    chains = pathlib.Path(args.chains or f"build/{design}/reports/scan_chains.json")
    suffix = f"_break{args.break_chain}" if args.break_chain is not None else ""
    work = pathlib.Path(args.work or f"build/scan/{design}{suffix}")
    work.mkdir(parents=True, exist_ok=True)
    if args.expect_fail and args.break_chain is None:
        sys.exit("shift_sim: --expect-fail needs --break-chain")
    for path in [odb, chains] + ([pathlib.Path(args.block_odb), pathlib.Path(args.block_chains)] if cluster else []):
        if not path.is_file():
            sys.exit(f"shift_sim: missing {path}")
    started = time.time()

    # Chain lengths from the stitching reports
    report, lengths = chain_lengths(chains, {"igr_port": args.block_chains})
    log(f"{design}: {len(lengths)} chains, lengths {min(lengths.values())} to {max(lengths.values())}")
    for index in sorted(lengths):
        log(f"chain {index}: {lengths[index]} flops, clock {next(c['clock'] for c in report['chains'] if c['chain'] == index)}")

    # Netlists, one of them broken on request
    break_pins = None
    if args.break_chain is not None:
        if args.break_chain not in lengths:
            sys.exit(f"shift_sim: no chain {args.break_chain}")
        *break_pins, how = break_point(report, args.break_chain)
        log(f"breaking chain {args.break_chain}: {break_pins[0]} {how}")
    netlist = work / f"{design}.v"
    write_netlist(odb, netlist, work, break_pins)
    netlists = [netlist]
    if cluster:
        block_netlist = work / "igr_port.v"
        write_netlist(pathlib.Path(args.block_odb), block_netlist, work)
        netlists.append(block_netlist)

    # Simulation sources: netlists on the kit's models, with the project's own
    # models of the SRAMs and the clock gate
    project_models = sorted(PROJECT_MODELS.glob("*.v"))
    overridden = [MODULE.search(path.read_text()).group(1) for path in project_models]
    kit_files = kit_models(flow_home, work, overridden)
    flops = set()
    sources = []
    for path in netlists:
        target = work / f"{path.stem}.sim.v"
        flops.update(simulation_netlist(path, target))
        sources.append(target)
    wrappers = work / "flops_delayed.v"
    flop_wrappers(sorted(flops), kit_files, wrappers)
    block_modules = [MODULE.search(path.read_text()).group(1) for path in netlists[1:]]
    scopes = dut_include(netlist, design, cluster, block_modules, work / "shift_dut.svh")

    # Compile
    binary = work / "shift_tb.vvp"
    defines = ["-DCLUSTER"] if cluster else []
    _, seconds = run(["iverilog", "-g2012", "-o", str(binary), "-s", "shift_tb", "-I", str(work), *defines,
                      str(BENCH), str(wrappers), *map(str, sources), *map(str, project_models), *map(str, kit_files)],
                     logfile=work / "compile.log")
    log(f"compiled in {seconds:.0f} s")

    # Shift
    vcd = work / "shift.vcd"
    plusargs = [f"+length{index}={length}" for index, length in sorted(lengths.items())]
    plusargs += [f"+checked={args.checked}"]
    if args.activity:
        plusargs += ["+random_fill", f"+vcd_cycles={args.vcd_cycles}", f"+vcd={vcd}"]
    output, seconds = run(["vvp", "-n", str(binary), *plusargs], logfile=work / "shift.log")
    log(f"simulated in {seconds:.0f} s")

    # Activity for shift-mode power
    window = [float(t) for t in re.findall(r"^shift_tb: activity window .*?([\d.]+) ps$", output, re.MULTILINE)]
    if args.activity:
        if not vcd.is_file() or len(window) != 2:
            sys.exit("shift_sim: no activity window recorded")
        figures = activity(vcd, netlists, window, SHIFT_PERIOD_PS)
        if figures is None:
            sys.exit("shift_sim: the activity window holds no changes")
        log(f"activity window {window[0]:.0f} to {window[1]:.0f} ps "
            f"({figures['shift_cycles']} shift cycles of {SHIFT_PERIOD_PS} ps), VCD {vcd}, scopes {' '.join(scopes)}")
        log(f"toggle rate {figures['toggle_rate']:.3f} per net and shift cycle over {figures['nets']} nets, "
            f"{figures['flop_toggle_rate']:.3f} at {figures['flop_outputs']} flop outputs")
        (work / "activity.json").write_text(json.dumps(figures, indent=2) + "\n")

    # Verdict
    failing = sorted(int(m) for m in re.findall(r"^shift_tb: chain (\d+): .*FAIL", output, re.MULTILINE))
    passed = re.search(r"^shift_tb: PASS", output, re.MULTILINE) is not None
    log(f"finished in {time.time() - started:.0f} s")
    if args.expect_fail:
        if failing == [args.break_chain]:
            log(f"PASS as expected: the broken chain {args.break_chain} fails and every other chain passes")
            return 0
        log(f"FAIL: expected only chain {args.break_chain} to fail, failing {failing or 'none'}")
        return 1
    if passed and not failing:
        log(f"PASS: {len(lengths)} chains")
        return 0
    log(f"FAIL: chains {failing or 'unknown'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
