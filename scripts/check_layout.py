#!/usr/bin/env python3
"""Layout figures of a level against its targets."""

import argparse
import json
import pathlib
import sys

OUTLINE = ("die_width_um", "die_height_um", "core_width_um", "core_height_um")


class Missing(Exception):
    pass


def field(data, *path):
    """Value at a path of keys, or Missing naming the path."""
    value = data
    for key in path:
        if not isinstance(value, dict) or key not in value:
            raise Missing(".".join(path))
        value = value[key]
    return value


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def run(self, name, check):
        """Run one check, which returns (good, detail); a missing field fails it."""
        self.count += 1
        try:
            good, detail = check()
        except Missing as missing:
            good, detail = False, f"missing field {missing}"
        except (TypeError, ValueError) as error:
            good, detail = False, f"unreadable figure ({error})"
        print(f"check_layout: {'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
        if not good:
            self.failed.append(name)


def outline_check(layout, targets, key):
    def check():
        kind, dimension = key.split("_", 1)
        value = float(field(layout, kind, dimension))
        target = float(field(targets, "outline", key))
        tolerance = float(field(targets, "outline", "tolerance_um"))
        return abs(value - target) <= tolerance, f"{value:.3f} um, frozen {target:.3f} um"
    return check


def utilization_check(layout, targets):
    def check():
        value = 100 * float(field(layout, "utilization"))
        low = float(field(targets, "utilization_pct", "min"))
        high = float(field(targets, "utilization_pct", "max"))
        return low <= value <= high, f"{value:.1f}% of the core, target {low:.1f}% to {high:.1f}%"
    return check


def slvt_check(layout, targets):
    def check():
        cells = int(field(layout, "cells"))
        slvt = int(field(layout, "flavours", "SLVT", "count"))
        lvt = int(field(layout, "flavours", "LVT", "count"))
        rvt = int(field(layout, "flavours", "RVT", "count"))
        limit = float(field(targets, "slvt_share_max"))
        if cells <= 0:
            return False, "no cells counted"
        share = slvt / cells
        return share <= limit, (f"{slvt} of {cells} cells, {100 * share:.1f}% (at most {100 * limit:.0f}%), "
                                f"LVT {100 * lvt / cells:.1f}%, RVT {100 * rvt / cells:.1f}%")
    return check


def hold_check(layout, targets):
    def check():
        count = int(field(layout, "hold_buffers", "count"))
        area = float(field(layout, "hold_buffers", "area_um2"))
        cell_area = float(field(layout, "cell_area_um2"))
        rule = field(layout, "hold_buffers", "rule")
        limit = float(field(targets, "hold_area_share_below"))
        if cell_area <= 0:
            return False, "no cell area"
        share = area / cell_area
        return share < limit, (f"{count} cells, {area:.1f} um2, {100 * share:.2f}% of {cell_area:.1f} um2 "
                               f"(under {100 * limit:.0f}%), counted as {rule}")
    return check


def channel_check(layout, targets):
    def check():
        channels = field(layout, "channels")
        expected = int(field(targets, "partitions")) - 1
        limit = float(field(targets, "channel_max_um"))
        widths = [float(field(channel, "width_um")) for channel in channels]
        if len(widths) != expected:
            return False, f"{len(widths)} channels, expected {expected}"
        wide = [f"{channel.get('west', '?')}-{channel.get('east', '?')} {width:.3f} um"
                for channel, width in zip(channels, widths) if width > limit]
        return not wide, (f"{len(widths)} channels, {min(widths):.3f} to {max(widths):.3f} um (at most {limit:.0f} um)"
                          + (f", too wide: {', '.join(wide)}" if wide else ""))
    return check


def strip_check(layout, targets):
    def check():
        inside = int(field(layout, "north_strip", "cells_inside"))
        outside = int(field(layout, "north_strip", "cells_outside"))
        area = float(field(layout, "north_strip", "area_outside_um2"))
        height = float(field(layout, "north_strip", "height_um"))
        places = {place: int(field(layout, "north_strip", f"outside_{place}"))
                  for place in ("in_channels", "beside_row", "south_of_row")}
        buffers = int(layout["north_strip"].get("port_buffers_south_of_row", 0))
        detail = f"{inside} cells in the {height:.1f} um strip, {outside} outside ({area:.1f} um2"
        detail += "".join(f", {count} {place.replace('_', ' ')}" for place, count in places.items() if count) + ")"
        if outside:
            detail += f", for example {', '.join(field(layout, 'north_strip', 'outside_examples')[:5])}"
        if buffers:
            detail += f"; {buffers} buffers and hold delay cells of the south pins (and ties of constant ones) south of the row, which belong to the pins"
        return outside == 0 and inside > 0, detail
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout.json written by flow/report_layout.tcl")
    parser.add_argument("--targets", default="scripts/layout_targets.json", help="targets of each level")
    parser.add_argument("--expect-fail", metavar="CHECKS",
                        help="comma-separated checks that must fail, and no other, for a bad report")
    args = parser.parse_args()

    # Read the report and the level's targets
    print(f"check_layout: reading {args.layout}", flush=True)
    try:
        layout = json.loads(pathlib.Path(args.layout).read_text())
        all_targets = json.loads(pathlib.Path(args.targets).read_text())
    except (OSError, ValueError) as error:
        print(f"check_layout: FAIL cannot read the report or the targets: {error}")
        return 1
    if not isinstance(layout, dict) or not isinstance(all_targets, dict):
        print("check_layout: FAIL the report or the targets is not a JSON object")
        return 1
    design = layout.get("design")
    if design not in all_targets:
        print(f"check_layout: FAIL no targets for design {design!r} in {args.targets}")
        return 1
    targets = all_targets[design]
    print(f"check_layout: {design} from {layout.get('database', 'an unnamed database')}", flush=True)

    # Run every check that the level has targets for
    checks = Checks()
    for key in OUTLINE:
        checks.run(key.removesuffix("_um"), outline_check(layout, targets, key))
    checks.run("utilization", utilization_check(layout, targets))
    checks.run("slvt_share", slvt_check(layout, targets))
    checks.run("hold_area", hold_check(layout, targets))
    if "channel_max_um" in targets:
        checks.run("channels", channel_check(layout, targets))
    if targets.get("top_logic_in_north_strip"):
        checks.run("north_strip", strip_check(layout, targets))

    # Verdict, or the self-test's verdict on a bad report
    if args.expect_fail is not None:
        expected = sorted(name.strip() for name in args.expect_fail.split(",") if name.strip())
        if sorted(checks.failed) == expected:
            print(f"check_layout: PASS as expected: exactly {', '.join(expected)} failed")
            return 0
        print(f"check_layout: FAIL: expected {', '.join(expected)} to fail, failed {', '.join(checks.failed) or 'none'}")
        return 1
    if checks.failed:
        print(f"check_layout: FAIL: {len(checks.failed)} of {checks.count} checks failed ({', '.join(checks.failed)})")
        return 1
    print(f"check_layout: PASS: {checks.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
