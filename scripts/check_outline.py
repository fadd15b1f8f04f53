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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    try:
        sizes, site_height = read_sizes(arguments.lefs)
        with open(arguments.def_file, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        return fail(str(error))
    if site_height is None:
        return fail("no LEF gives the row site")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and rows and components):
        return fail(f"{arguments.def_file} lacks units, die area, rows or components")
    scale = float(units.group(1))

    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
    width, height = die_x1 - die_x0, die_y1 - die_y0
    core_x0 = min(int(row[0]) for row in rows) / scale
    core_y0 = min(int(row[1]) for row in rows) / scale
    core_x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale
    core_y1 = max(int(row[1]) for row in rows) / scale + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # cells and macros over the core, taps counted and fill left out
    cell_area = macro_area = 0.0
    cells = macros = 0
    placed = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        return fail(f"{len(placed)} of {components.group(1)} components read")
    for master in placed:
        if master not in sizes:
            return fail(f"no LEF gives the size of {master}")
        if FILL.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeregfile"):
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    utilization = (cell_area + macro_area) / core_area

    print(f"PASS outline                      die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, "
          f"aspect {width / height:.2f}; core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um, {core_area:.1f} um2")
    print(f"PASS utilization                  {100 * utilization:.1f}% of the core: {cells} cells {cell_area:.1f} um2 "
          f"with taps, {macros} macros {macro_area:.1f} um2, fill left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
