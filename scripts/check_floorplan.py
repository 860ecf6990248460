#!/usr/bin/env python3
"""Floorplan and scan check of the placed port partition."""

import collections
import fnmatch
import json
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
BAND_DENSITY_MAX = 0.70
STREET_MIN_UM = 12.0
STREET_MAX_UM = 30.0
SOUTH_PORTS = ("lane_", "cred_")
TOP_LAYER = "M6"
SCAN_EXCLUDE = {"*stage1*"}
CHAINS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, good, detail):
        print(f"check_floorplan: {'ok  ' if good else 'FAIL'} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def utilization(check, report):
    start = report["start"]
    value = (start["cell_area_um2"] + start["macro_area_um2"]) / start["core_area_um2"]
    check.expect("starting utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * value:.1f}% of the core (target {100 * UTILIZATION:.0f}%)")
    setting = report["settings"]["utilization"]
    check.expect("utilization setting", setting == UTILIZATION, f"{setting}")


def keepouts(check, report):
    halo = report["settings"]["macro_halo"]
    check.expect("keep-out width", halo >= 2.0, f"{halo} um around each macro")
    for macro in report["macros"]:
        check.expect(f"keep-out of {macro['name']}", macro["cells_in_keepout"] == 0,
                     f"{macro['cells_in_keepout']} cells inside, placement {macro['status']}")


def pin_sides(check, report):
    pins = report["pins"]
    for side in ("east", "west", "inside"):
        check.expect(f"no pins {side}", not pins[side], ", ".join(pins[side][:5]) or "none")
    wrong_south = [name for name in pins["south"] if not name.startswith(SOUTH_PORTS)]
    wrong_north = [name for name in pins["north"] if name.startswith(SOUTH_PORTS)]
    check.expect("lane and credit pins south", not wrong_north and pins["south"],
                 f"{len(pins['south'])} south, misplaced {wrong_north[:5]}")
    check.expect("other pins north", not wrong_south and pins["north"],
                 f"{len(pins['north'])} north, misplaced {wrong_south[:5]}")


def orientation(check, report):
    banks = {}
    for macro in report["macros"]:
        if macro["master"] != "fakeram_256x128":
            continue
        found = re.search(r"bank\D*(\d+)", macro["name"])
        banks.setdefault(found.group(1) if found else macro["name"], []).append(macro)
    check.expect("four banks of two macros", len(banks) == 4 and all(len(pair) == 2 for pair in banks.values()),
                 f"{ {bank: len(pair) for bank, pair in banks.items()} }")
    for bank, pair in sorted(banks.items()):
        if len(pair) != 2:
            continue
        west, east = sorted(pair, key=lambda macro: macro["box"][0])
        facing = west["orient"] == "MY" and east["orient"] == "R0"
        street = east["box"][0] - west["box"][2]
        check.expect(f"bank {bank} facing pair", facing,
                     f"west {west['orient']}, east {east['orient']} (pins on the west edge in R0)")
        check.expect(f"bank {bank} pin street", STREET_MIN_UM <= street <= STREET_MAX_UM, f"{street:.2f} um")
    for macro in report["macros"]:
        if macro["master"] == "fakeram7_256x32":
            x0, y0, x1, y1 = macro["box"]
            check.expect("link macro upright", y1 - y0 > x1 - x0 and macro["orient"] in ("R0", "MY"),
                         f"{macro['orient']}, {x1 - x0:.2f} x {y1 - y0:.2f} um")


def scan(check, report):
    flops = report["flops"]
    exclude = set(report["settings"]["scan_exclude"])
    check.expect("scan exclusions", exclude <= SCAN_EXCLUDE, f"{sorted(exclude)}")
    stray = [name for name in flops["plain"] if not any(fnmatch.fnmatchcase(name, pattern) for pattern in SCAN_EXCLUDE)]
    check.expect("every other flop a scan flop", flops["scan"] > 0 and not stray,
                 f"{flops['scan']} scan, {len(flops['plain'])} plain, not excluded {stray[:5]}")


def layers(check, report):
    top = LAYERS.index(TOP_LAYER)
    signal = report["settings"]["signal_layers"]
    check.expect("signal routing layers", LAYERS.index(signal[-1]) == top, f"{signal[0]} to {signal[-1]}")
    high = [layer for layer in report["pin_layers"] + report["supply_layers"] if LAYERS.index(layer) > top]
    check.expect("nothing above the top layer", not high, f"pins on {report['pin_layers']}, supply on {report['supply_layers']}")
    pin_layer = report["settings"]["supply_pin_layer"]
    check.expect("supply pins on the top layer", pin_layer == TOP_LAYER and TOP_LAYER in report["supply_layers"], pin_layer)


def m6_reservation(check, report):
    m6 = report["m6"]
    share = m6["free_tracks"] / m6["tracks"]
    check.expect("M6 tracks kept free", share >= 1 / 3, f"{m6['free_tracks']} of {m6['tracks']} ({100 * share:.1f}%) in {len(m6['bands'])} bands")
    check.expect("M6 bands clear of supply straps", m6["supply_wires_in_bands"] == 0, f"{m6['supply_wires_in_bands']} straps inside")
    setting = report["settings"]["m6_band"] / report["settings"]["m6_period"]
    check.expect("M6 band setting", setting >= 1 / 3, f"{100 * setting:.1f}% of each period")


def band_densities(check, report):
    for band in report["bands"]:
        check.expect(f"{band['name']} band density", band["density"] <= BAND_DENSITY_MAX,
                     f"{100 * band['density']:.1f}% of {band['row_area_um2']:.0f} um2")


def chains(check, report, chain_report):
    found = chain_report["chains"]
    numbers = sorted(chain["chain"] for chain in found)
    check.expect("four scan chains", numbers == list(range(CHAINS)), f"chains {numbers}")
    for chain in found:
        number = chain["chain"]
        ports = (chain["scan_in"], chain["scan_out"]) == (f"scan_in[{number}]", f"scan_out[{number}]")
        check.expect(f"chain {number} ports", ports, f"{chain['scan_in']} to {chain['scan_out']}")
        check.expect(f"chain {number} clock", chain["clock"] == "clk", chain["clock"])
    lengths = [chain["length"] for chain in found]
    check.expect("chains balanced", lengths and max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    flops = [flop for chain in found for segment in chain["segments"] for flop in segment["flops"]]
    repeated = sorted(flop for flop, count in collections.Counter(flops).items() if count > 1)[:5]
    check.expect("each scan flop on one chain", not repeated and len(flops) == sum(lengths), f"{len(flops)} flops, repeated {repeated}")
    check.expect("every scan flop stitched", len(flops) == report["flops"]["scan"],
                 f"{len(flops)} on chains, {report['flops']['scan']} scan flops placed")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py build/igr_port/reports/floorplan.json build/igr_port/reports/scan_chains.json")
    print(f"check_floorplan: reading {sys.argv[1]} and {sys.argv[2]}", flush=True)
    check = Check()
    try:
        with open(sys.argv[1]) as file:
            report = json.load(file)
        with open(sys.argv[2]) as file:
            chain_report = json.load(file)
        for step in (utilization, keepouts, pin_sides, orientation, scan, layers, m6_reservation, band_densities):
            step(check, report)
        chains(check, report, chain_report)
    except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
        check.expect("report readable", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
