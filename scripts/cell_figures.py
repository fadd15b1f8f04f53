#!/usr/bin/env python3
"""Standard-cell area of a placed or routed DEF by kind and by floorplan region: the middle band, the channels
between macro pairs, the strips at the west and east edges beside the macro rows, and each channel alone."""
import argparse
import collections
import re
import sys

KINDS = [
    ("taps", re.compile(r"TAPCELL"), None),
    ("fill", re.compile(r"FILLER|DECAP"), None),
    ("spares", None, re.compile(r"spare_")),
    ("hold buffers", None, re.compile(r"hold\d")),
    ("clock tree", None, re.compile(r"clkbuf|clkload")),
    ("port buffers", None, re.compile(r"(input|output)\d")),
    ("repair buffers", None, re.compile(r"(rebuffer|split|wire|max_cap|max_length|place)\d")),
    ("scan flops", re.compile(r"^SDF"), None),
    ("clock gates", re.compile(r"^ICG"), None),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    name = None
    return sizes


def kind_of(name, master):
    for kind, master_pattern, name_pattern in KINDS:
        if master_pattern and master_pattern.search(master) or name_pattern and name_pattern.match(name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--halo", type=int, default=1000)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lefs)
        with open(arguments.def_file, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        print(f"FAIL cell_figures  {error}")
        return 1
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (die and rows and components):
        print(f"FAIL cell_figures  {arguments.def_file} lacks a die, rows or components")
        return 1
    placed = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                        components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        print(f"FAIL cell_figures  {len(placed)} of {components.group(1)} components read with a place")
        return 1
    core = (min(int(row[0]) for row in rows), min(int(row[1]) for row in rows),
            max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows), max(int(row[1]) for row in rows) + 270)
    macros = []
    cells = []
    for name, master, x, y, _ in placed:
        if master not in sizes:
            print(f"FAIL cell_figures  no LEF gives the size of {master}")
            return 1
        width, height = sizes[master]
        box = (int(x), int(y), int(x) + width, int(y) + height)
        if master == arguments.macro:
            macros.append(box)
        else:
            cells.append((name, master, box))
    if len(macros) != 20:
        print(f"FAIL cell_figures  {len(macros)} of 20 macros")
        return 1

    middle = (core[1] + core[3]) / 2
    south = sorted(box for box in macros if box[1] < middle)
    north = sorted(box for box in macros if box[1] >= middle)
    band = (max(box[3] for box in south) + arguments.halo, min(box[1] for box in north) - arguments.halo)

    # channels between pairs and strips at the edges, each row's height with the keep-out taken off
    regions = {"middle band": [(core[0], band[0], core[2], band[1])]}
    for row_name, row in (("south", south), ("north", north)):
        low, high = (core[1], row[0][3] + arguments.halo) if row_name == "south" else (row[0][1] - arguments.halo, core[3])
        pairs = [(row[index][0], row[index + 1][2]) for index in range(0, 10, 2)]
        regions[f"{row_name} edge strips"] = [(core[0], low, pairs[0][0] - arguments.halo, high),
                                              (pairs[-1][1] + arguments.halo, low, core[2], high)]
        for index in range(4):
            regions[f"{row_name} channel {index + 1}"] = [(pairs[index][1] + arguments.halo, low,
                                                           pairs[index + 1][0] - arguments.halo, high)]

    def overlap(a, b):
        return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))

    by_kind = collections.Counter()
    counts = collections.Counter()
    by_region = collections.Counter()
    for name, master, box in cells:
        kind = kind_of(name, master)
        area = (box[2] - box[0]) * (box[3] - box[1])
        by_kind[kind] += area
        counts[kind] += 1
        if kind == "fill":
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for region, boxes in regions.items():
            if any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes):
                by_region[region] += area
                by_region[f"{region} count"] += 1

    um2 = 1e6
    standard = sum(area for kind, area in by_kind.items() if kind != "fill")
    print(f"core {(core[2] - core[0]) / 1000:.3f} x {(core[3] - core[1]) / 1000:.3f} um, band {band[0] / 1000:.2f} .. "
          f"{band[1] / 1000:.2f} um inside the keep-outs")
    print(f"{'kind':16} {'cells':>7} {'area um2':>9}")
    for kind in [kind for kind, _, _ in KINDS] + ["logic"]:
        print(f"{kind:16} {counts[kind]:7d} {by_kind[kind] / um2:9.1f}")
    print(f"{'placed, no fill':16} {sum(counts.values()) - counts['fill']:7d} {standard / um2:9.1f}")
    print(f"{'region':18} {'area um2':>9} {'cells um2':>9} {'density':>8} {'cells':>6}")
    for region, boxes in regions.items():
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        print(f"{region:18} {area / um2:9.1f} {by_region[region] / um2:9.1f} {100 * by_region[region] / area:7.1f}% "
              f"{by_region[region + ' count']:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
