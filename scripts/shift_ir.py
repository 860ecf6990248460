#!/usr/bin/env python3
"""Static IR drop in scan shift."""

import argparse
import csv
import itertools
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

SCOPE = "shift_tb/dut"
NETS = ("VDD", "VSS")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
IR_FIELD = re.compile(r"^(Net|Supply voltage|Average IR drop|Worstcase IR drop)\s*:\s*(\S+)", re.MULTILINE)


def log(message):
    print(f"shift_ir: {message}", flush=True)


class Miss(Exception):
    """A missing input, a tool failure or a figure over its limit."""


def fail(message):
    log(f"FAIL: {message}")
    raise Miss(message)


def net_name(text):
    """Plain name of a Verilog net, without the escape and its closing space."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pins_by_net(netlist, design):
    """Instance pins on each net of the design's module, bus pins bit by bit."""
    text = netlist.read_text()
    start = re.search(rf"^module\s+{design}\b", text, re.MULTILINE)
    if not start:
        fail(f"no module {design} in {netlist}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]
    pins = {}
    for cell, instance, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = net_name(instance)
        for pin, target in CONNECTION.findall(connections):
            if target.startswith("{"):
                members = [member for member in target[1:-1].split(",") if member.strip()]
                for index, member in enumerate(members):
                    pins.setdefault(net_name(member), []).append(f"{instance}/{pin}[{len(members) - 1 - index}]")
            elif target:
                pins.setdefault(net_name(target), []).append(f"{instance}/{pin}")
    return pins


def pin_vcd(vcd, netlist, design, target):
    """Copy the VCD, declaring every instance pin of a dumped net beside the net.

    The simulation dumps the nets of the design's module, while the power
    engine annotates only pins, so each net's identifier code is declared again
    under the name of every pin on the net. Bits of a port bus get codes of
    their own, and their changes are written out bit by bit. Returns the nets
    and pins declared."""
    pins = pins_by_net(netlist, design)
    with open(vcd) as source, open(target, "w") as copy:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        taken = {line.split()[3] for line in header if line.startswith("$var")}
        fresh = (code for code in (f"@@{index}" for index in itertools.count()) if code not in taken)

        # Declare the pins of each scalar net and of each bus bit
        scope = []
        buses = {}
        nets = 0
        declared = 0
        for line in header:
            if line.startswith("$enddefinitions"):
                break
            copy.write(line)
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and "/".join(scope) == SCOPE:
                code = fields[3]
                if fields[2] == "1":
                    names = [(code, net_name(" ".join(fields[4:-1])))]
                else:
                    msb, lsb = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]).groups())
                    step = -1 if msb >= lsb else 1
                    bits = [f"{fields[4]}[{bit}]" for bit in range(msb, lsb + step, step)]
                    buses[code] = [next(fresh) if bit in pins else None for bit in bits]
                    names = [(bit_code, bit) for bit_code, bit in zip(buses[code], bits) if bit_code]
                for net_code, name in names:
                    nets += name in pins
                    for pin in pins.get(name, []):
                        copy.write(f"$var wire 1 {net_code} {pin} $end\n")
                        declared += 1
        copy.write(line)

        # Copy the changes, with each changed bit of a bus on its own code
        previous = {}
        for line in source:
            copy.write(line)
            if line[0] not in "bB":
                continue
            value, code = line[1:].split()
            if code not in buses:
                continue
            bits = buses[code]
            value = value.rjust(len(bits), value[0] if value[0] in "xXzZ" else "0")
            old = previous.get(code, "?" * len(bits))
            for bit_code, bit, before in zip(bits, value, old):
                if bit_code and bit != before:
                    copy.write(f"{bit}{bit_code}\n")
            previous[code] = value
    return nets, declared


def limits_of(design):
    config = tomllib.loads(pathlib.Path(f"signoff/{design}.limits.toml").read_text())
    limit = config.get("limits", {}).get("ir_drop_pct")
    power = config.get("power", {})
    return limit, power.get("corner", "SS"), power.get("macro_mw", {})


def partition_power(report):
    """Shift power of the partition from its own analysis, in mW."""
    if not report.is_file():
        fail(f"missing {report}: run the partition's shift IR first")
    figures = json.loads(report.read_text())
    if not figures.get("power_mw", {}).get("grid"):
        fail(f"no shift power in {report}")
    return figures["power_mw"]["grid"]


def worst_pin(path, ground):
    """Instance pin at the worst voltage of a net, from the solver's voltage file."""
    if not path.is_file():
        return None
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        return None
    row = (max if ground else min)(rows, key=lambda row: float(row["Voltage"]))
    return {"instance": row["Instance"], "x_um": float(row["X location"]), "y_um": float(row["Y location"]),
            "voltage_v": float(row["Voltage"])}


def power_report(path):
    """Group and total power in mW from report_power."""
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                figures[fields[0].lower()] = float(fields[4]) * 1e3
            except ValueError:
                pass
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=["igr_port", "igr_cluster"])
    parser.add_argument("--odb", help="database (default build/DESIGN/6_final.odb)")
    parser.add_argument("--activity", help="shift simulation's work folder (default build/scan/DESIGN_activity)")
    parser.add_argument("--spef", help="extracted parasitics (default build/DESIGN/6_final.spef with the final database)")
    parser.add_argument("--limit", type=float, help="limit in percent of the supply (default the level's ir_drop_pct)")
    parser.add_argument("--bumps", help="bump record of the cluster (default signoff/igr_cluster.bumps.toml, which sign-off reads)")
    parser.add_argument("--partition-report", default="build/igr_port/reports/shift_ir.json",
                        help="partition's own shift IR report, for its power at the cluster")
    parser.add_argument("--sources", choices=["record", "sites"], default="record",
                        help="cluster feed points: the bump record's, or the bump sites worked out afresh on the database's grid")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of each bump feed point's square, um")
    parser.add_argument("--work", help="scratch folder (default build/ir/DESIGN)")
    parser.add_argument("--report", help="result (default build/DESIGN/reports/shift_ir.json)")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins with simulated activity, percent")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only if the analysis fails with a message that matches this pattern")
    args = parser.parse_args()

    try:
        analyze(args)
        message = None
    except Miss as miss:
        message = str(miss)
    if args.expect_fail is None:
        return 0 if message is None else 1
    if message is None:
        log("self-test FAIL: the analysis passed a bad input")
        return 1
    if not re.search(args.expect_fail, message):
        log(f"self-test FAIL: the analysis failed, but not with '{args.expect_fail}'")
        return 1
    log("self-test PASS: the analysis failed the bad input, as it must")
    return 0


def analyze(args):
    design = args.design
    cluster = design == "igr_cluster"
    started = time.time()
    odb = pathlib.Path(args.odb or f"build/{design}/6_final.odb")
    activity = pathlib.Path(args.activity or f"build/scan/{design}_activity")
    vcd = activity / "shift.vcd"
    netlist = activity / f"{design}.v"
    work = pathlib.Path(args.work or f"build/ir/{design}")
    report = pathlib.Path(args.report or f"build/{design}/reports/shift_ir.json")
    spef = args.spef
    if spef is None:
        final_spef = pathlib.Path(f"build/{design}/6_final.spef")
        spef = str(final_spef) if odb.name == "6_final.odb" and final_spef.is_file() else ""
    bumps = pathlib.Path(args.bumps or "signoff/igr_cluster.bumps.toml") if cluster else None

    # Check the inputs
    limit, corner, macro_mw = limits_of(design)
    if args.limit is not None:
        limit = args.limit
    if limit is None:
        fail(f"no ir_drop_pct in signoff/{design}.limits.toml")
    inputs = [odb, vcd, netlist] + ([pathlib.Path(spef)] if spef else []) + ([bumps] if cluster and args.sources == "record" else [])
    for path in inputs:
        if not path.is_file():
            fail(f"missing {path}")
    if cluster:
        macro_mw = dict(macro_mw, igr_port=partition_power(pathlib.Path(args.partition_report)))
    log(f"{design}: database {odb}, activity {vcd}, parasitics {spef or 'estimated'}, corner {corner}, "
        f"limit {limit}% per net")
    work.mkdir(parents=True, exist_ok=True)
    for stale in [report, work / "activity.rpt", work / "power.rpt"] + [work / f"{net}.voltage.csv" for net in NETS]:
        stale.unlink(missing_ok=True)

    # Declare the pins of every simulated net
    pin_file = work / "shift_pins.vcd"
    nets, declared = pin_vcd(vcd, netlist, design, pin_file)
    log(f"declared {declared} pins of {nets} simulated nets in {pin_file}")

    # Run the analysis
    env = dict(os.environ, DESIGN=design, CORNER=corner, ODB=str(odb), SPEF=spef, VCD=str(pin_file), VCD_SCOPE=SCOPE,
               IR_WORK=str(work), MACRO_MW=" ".join(f"{master} {mw}" for master, mw in macro_mw.items()),
               BUMPS=str(bumps) if cluster else "", SOURCES=args.sources if cluster else "pins",
               SOURCE_SIZE=str(args.source_size), IDEAL_PIN_MASTERS="igr_port" if cluster else "")
    threads = os.environ.get("THREADS", "4")
    env.update(THREADS=threads, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, "flow/shift_ir.tcl"]
    logfile = work / "shift_ir.log"
    with open(logfile, "w") as stream:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith(("shift_ir:", "Annotated")):
                print(line, end="", flush=True)
        process.wait()
    text = logfile.read_text()
    if process.returncode != 0:
        sys.stdout.write("".join(text.splitlines(keepends=True)[-20:]))
        errors = re.findall(r"^(?:Error: |\[ERROR ).*$", text, re.MULTILINE)
        fail(f"openroad stopped with status {process.returncode} ({errors[-1] if errors else 'no error line'}), log {logfile}")

    # Read the share of pins with simulated activity
    for path in (work / "activity.rpt", work / "power.rpt"):
        if not path.is_file():
            fail(f"openroad wrote no {path}")
    origins = dict((origin, int(count)) for origin, count in
                   re.findall(r"^(\w+)\s+(\d+)\s*$", (work / "activity.rpt").read_text(), re.MULTILINE))
    if "vcd" not in origins:
        fail(f"no simulated activity in {work / 'activity.rpt'}")
    annotated_pct = 100.0 * origins["vcd"] / sum(origins.values())

    # Read power and the drop of each net
    power = power_report(work / "power.rpt")
    if "total" not in power:
        fail(f"no total in {work / 'power.rpt'}")
    added = re.search(r"^shift_ir: macro power added ([\d.]+) mW", text, re.MULTILINE)
    power["added"] = float(added.group(1)) if added else 0.0
    power["grid"] = power["total"] + power["added"]
    supply = re.search(r"^shift_ir: supply ([\d.]+) V", text, re.MULTILINE)
    if not supply:
        fail(f"no supply voltage in {logfile}")
    supply = float(supply.group(1))
    results = {}
    for block in text.split("########## IR report")[1:]:
        fields = dict(IR_FIELD.findall(block))
        if {"Net", "Worstcase IR drop", "Average IR drop", "Supply voltage"} <= fields.keys():
            results[fields["Net"]] = {
                "worst_drop_mv": round(float(fields["Worstcase IR drop"]) * 1e3, 3),
                "worst_drop_pct": round(100.0 * float(fields["Worstcase IR drop"]) / supply, 4),
                "average_drop_mv": round(float(fields["Average IR drop"]) * 1e3, 3),
                "net_voltage_v": float(fields["Supply voltage"]),
                "worst_pin": worst_pin(work / f"{fields['Net']}.voltage.csv", fields["Net"] == "VSS"),
            }

    # Judge each net against the limit
    misses = []
    if annotated_pct < args.min_annotated:
        misses.append(f"simulated activity on {annotated_pct:.1f}% of pins, under {args.min_annotated}%")
    for net in NETS:
        if net not in results:
            misses.append(f"no drop reported for {net}")
            continue
        figure = results[net]
        verdict = "pass" if figure["worst_drop_pct"] <= limit else "FAIL"
        where = figure["worst_pin"]
        at = f" at {where['instance']} ({where['x_um']:.1f}, {where['y_um']:.1f})" if where else ""
        log(f"{net}: worst drop {figure['worst_drop_mv']:.3f} mV, {figure['worst_drop_pct']:.3f}% of "
            f"{supply:.3f} V{at}, limit {limit}%, {verdict}")
        if verdict != "pass":
            misses.append(f"{net} drop {figure['worst_drop_pct']:.3f}% over {limit}%")
    log(f"power in shift {power['total']:.3f} mW from Liberty and activity, {power['added']:.3f} mW added for macros, "
        f"{power['grid']:.3f} mW on the grid")
    summary = {
        "design": design,
        "mode": "shift",
        "corner": corner,
        "database": str(odb),
        "activity": str(vcd),
        "parasitics": spef or "estimated",
        "annotated_pin_pct": round(annotated_pct, 2),
        "limit_pct": limit,
        "macro_mw": macro_mw,
        "power_mw": {key: round(value, 3) for key, value in power.items()},
        "nets": results,
        "sources": f"bumps from the {args.sources}" if cluster else "block pins",
        "partition_report": args.partition_report if cluster else None,
        "pass": not misses,
        "misses": misses,
    }
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(json.dumps(summary, indent=2) + "\n")
    log(f"wrote {report} in {time.time() - started:.0f} s")
    if misses:
        fail("; ".join(misses))
    log(f"PASS: worst drop {max(results[net]['worst_drop_pct'] for net in NETS):.3f}% against {limit}%")


if __name__ == "__main__":
    sys.exit(main())
