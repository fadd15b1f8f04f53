#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"FAIL outline                      {message}")
    return 1


def read_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        with open(path, encoding="utf-8") as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = (words[0], words[1])
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    if name[0] == "MACRO":
                        sizes[name[1]] = size
                    elif name[1] == "asap7sc7p5t":
                        site_height = size[1]
                    name = None
    return sizes, site_height


# The specification's outline: a 3:2 die, long side east-west, around a core sized at 53% starting utilization
# (a smaller outline gives its own target).
# The floorplan gives the die whole rows plus the core margin in height and 1.5 x that height in width on the
# database grid, so width - 1.5 x height is under one database unit (1 nm); 2 nm is allowed.
ASPECT = 1.5
ASPECT_RESIDUAL_UM = 0.002
# the same target and tolerance as the floorplan check
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
# a die given by --die: equal to the database unit, with 1 nm allowed
DIE_TOLERANCE_UM = 0.001
TAP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path, sizes, site_height, skip):
    """Die, core (from the rows) and the area of cells and macros, leaving out masters that match skip."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and rows and components):
        raise ValueError(f"{path} lacks units, die area, rows or components")
    scale = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
    core_x0 = min(int(row[0]) for row in rows) / scale
    core_y0 = min(int(row[1]) for row in rows) / scale
    core_x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale
    core_y1 = max(int(row[1]) for row in rows) / scale + site_height
    placed = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        raise ValueError(f"{path}: {len(placed)} of {components.group(1)} components read")
    cell_area = macro_area = 0.0
    cells = macros = 0
    for master in placed:
        if master not in sizes:
            raise ValueError(f"no LEF gives the size of {master}")
        if skip.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeregfile"):
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    return {
        "die": (die_x1 - die_x0, die_y1 - die_y0),
        "core": (core_x1 - core_x0, core_y1 - core_y0),
        "cells": (cells, cell_area),
        "macros": (macros, macro_area),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Judges the outline: 3:2 die with its long side east-west, starting utilization at the floorplan")
    parser.add_argument("def_file", help="final layout")
    parser.add_argument("start_def", help="floorplan, before scan, taps and repair add cells")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a die that the layout must equal, in um, for a grade that keeps an earlier outline; "
                             "starting utilization is then reported against the target, not judged")
    parser.add_argument("--utilization", default=str(UTILIZATION),
                        help=f"starting-utilization target as a fraction of the core, {UTILIZATION} if not given")
    arguments = parser.parse_args()
    try:
        target = float(arguments.utilization)
    except ValueError:
        target = None
    if target is None or not 0.0 < target < 1.0:
        return fail(f"starting-utilization target {arguments.utilization!r} is not a fraction")
    try:
        sizes, site_height = read_sizes(arguments.lefs)
        if site_height is None:
            return fail("no LEF gives the row site")
        final = read_def(arguments.def_file, sizes, site_height, FILL)
        start = read_def(arguments.start_def, sizes, site_height, TAP)
    except (OSError, ValueError) as error:
        return fail(str(error))

    failures = 0
    width, height = final["die"]
    core_width, core_height = final["core"]
    core_area = core_width * core_height
    residual = width - ASPECT * height
    ok = abs(residual) <= ASPECT_RESIDUAL_UM
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} aspect                        die {width:.3f} x {height:.3f} um, "
          f"{width * height:.1f} um2, aspect {width / height:.5f}; width - {ASPECT} x height = {residual * 1000:.0f} nm "
          f"(allowed {ASPECT_RESIDUAL_UM * 1000:.0f} nm)")
    ok = width > height
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} long_side                     "
          f"{'east-west' if ok else 'north-south'}: width {width:.3f} um, height {height:.3f} um")
    if arguments.die:
        want_width, want_height = arguments.die
        ok = abs(width - want_width) <= DIE_TOLERANCE_UM and abs(height - want_height) <= DIE_TOLERANCE_UM
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} same_die                      die {width:.3f} x {height:.3f} um against "
              f"{want_width:.3f} x {want_height:.3f} um (allowed {DIE_TOLERANCE_UM * 1000:.0f} nm a side)")
    if start["die"] != final["die"] or start["core"] != final["core"]:
        failures += 1
        print(f"FAIL same_outline                  floorplan die {start['die']} core {start['core']} against final "
              f"die {final['die']} core {final['core']}")
    start_area = start["core"][0] * start["core"][1]
    utilization = (start["cells"][1] + start["macros"][1]) / start_area
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    if arguments.die:
        verdict = "info"
    else:
        failures += not ok
        verdict = "PASS" if ok else "FAIL"
    print(f"{verdict:<4} starting_utilization          {100 * utilization:.2f}% of the core "
          f"(target {100 * target:.4g} +/- {100 * UTILIZATION_TOLERANCE:.1f} points): "
          f"{start['cells'][0]} cells {start['cells'][1]:.1f} um2 without taps, "
          f"{start['macros'][0]} macros {start['macros'][1]:.1f} um2")
    final_utilization = (final["cells"][1] + final["macros"][1]) / core_area
    print(f"info final_utilization            {100 * final_utilization:.1f}% of the core "
          f"{core_width:.3f} x {core_height:.3f} um ({core_area:.1f} um2): {final['cells'][0]} cells "
          f"{final['cells'][1]:.1f} um2 with taps, {final['macros'][0]} macros, fill left out")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
