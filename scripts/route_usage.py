#!/usr/bin/env python3
"""Global-route usage by layer over the regions of a floorplan: the macro rows, the channels between macro pairs,
the strips at the west and east edges, the middle band and the refill path, from the router's guides and a
placed DEF with its supply straps."""
import argparse
import collections
import re
import sys

# preferred direction and track pitch in database units (ASAP7 tracks, 1000 per um)
LAYERS = {"M2": ("H", 36), "M3": ("V", 36), "M4": ("H", 48), "M5": ("V", 48), "M6": ("H", 64), "M7": ("V", 64)}
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path, encoding="utf-8") as source:
        for line in source:
            words = line.split()
            if not words or words[0] in ("(", ")"):
                continue
            if len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                guides[net].append((x0, y0, x1, y1, words[4]))
            else:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
    if not guides:
        raise ValueError(f"{path} holds no guide")
    return guides


def read_def(path, macro_master):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise ValueError(f"{path} has no die area")
    macros = []
    for name, x, y in re.findall(rf"^\s*- (\S+) {macro_master} \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        macros.append((name, int(x), int(y)))
    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", text, re.M | re.S):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        if layer and place:
            pins[name] = (int(place.group(1)), int(place.group(2)))
    straps = collections.defaultdict(list)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)",
                                               special.group(1)):
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", points)
            if len(coordinates) != 2:
                continue
            (x0, y0), (x1, y1) = coordinates
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[layer].append((int(x0), int(y0), int(x1), int(y1), int(width)))
    return [int(value) for value in die.groups()], macros, pins, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-size", default="8360x33600")
    parser.add_argument("--gcell", type=int, default=570)
    arguments = parser.parse_args()
    try:
        guides = read_guides(arguments.guides)
        die, macros, pins, straps = read_def(arguments.def_file, arguments.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL route_usage  {error}")
        return 1
    if len(macros) != 20 or not straps:
        print(f"FAIL route_usage  {len(macros)} macros and {len(straps)} strap layers read from {arguments.def_file}")
        return 1
    macro_width, macro_height = (int(value) for value in arguments.macro_size.split("x"))
    gcell = arguments.gcell
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # regions by gcell centre
    boxes = [(x, y, x + macro_width, y + macro_height) for _, x, y in macros]
    middle = (die[1] + die[3]) / 2
    south = [box for box in boxes if box[1] < middle]
    north = [box for box in boxes if box[1] >= middle]
    band = (max(box[3] for box in south), min(box[1] for box in north))
    exits = [xy[0] for name, xy in pins.items() if name.startswith("refill_out")]
    entries = [xy[0] for name, xy in pins.items() if name.startswith("refill_in")]
    if len(exits) != 552 or len(entries) != 552:
        print(f"FAIL route_usage  {len(exits)} refill exit and {len(entries)} entry pins read")
        return 1

    def inside(box, x, y):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    def regions_of(x, y):
        names = []
        over = any(inside(box, x, y) for box in boxes)
        row = "south" if south[0][1] <= y < south[0][3] else "north" if north[0][1] <= y < north[0][3] else None
        if over:
            names.append(f"{row} row, over macros")
        elif row:
            row_boxes = south if row == "south" else north
            if x < min(box[0] for box in row_boxes) or x >= max(box[2] for box in row_boxes):
                names.append(f"{row} row, edge strips")
            else:
                names.append(f"{row} row, channels")
        elif band[0] <= y < band[1]:
            names.append("middle band")
        else:
            names.append("core margins")
        if min(exits) <= x <= max(exits) and y < band[0]:
            names.append("refill exit path, south row")
        if min(entries) <= x <= max(entries) and y >= band[1]:
            names.append("refill entry path, north row")
        return names

    # capacity: tracks across the gcell, less those under straps, none on the macros' own layers over a macro
    capacity = {}
    for layer, (direction, pitch) in LAYERS.items():
        tracks = gcell / pitch
        blocked = collections.Counter()
        for x0, y0, x1, y1, width in straps.get(layer, []):
            horizontal = y0 == y1
            if (direction == "H") != horizontal:
                continue
            lost = (width + pitch) / pitch
            if horizontal:
                row = (y0 - die[1]) // gcell
                for column in range(max(0, (min(x0, x1) - die[0]) // gcell), min(columns, (max(x0, x1) - die[0]) // gcell + 1)):
                    blocked[(column, row)] += lost
            else:
                column = (x0 - die[0]) // gcell
                for row in range(max(0, (min(y0, y1) - die[1]) // gcell), min(rows, (max(y0, y1) - die[1]) // gcell + 1)):
                    blocked[(column, row)] += lost
        capacity[layer] = (tracks, blocked)

    demand = collections.defaultdict(set)
    for net, boxes_of_net in guides.items():
        for x0, y0, x1, y1, layer in boxes_of_net:
            if layer not in LAYERS:
                continue
            for column in range((x0 - die[0]) // gcell, (x1 - 1 - die[0]) // gcell + 1):
                for row in range((y0 - die[1]) // gcell, (y1 - 1 - die[1]) // gcell + 1):
                    demand[(layer, column, row)].add(net)

    totals = collections.defaultdict(lambda: [0.0, 0, 0.0, 0])
    for column in range(columns):
        for row in range(rows):
            x = die[0] + column * gcell + gcell // 2
            y = die[1] + row * gcell + gcell // 2
            names = regions_of(x, y)
            over_macro = any(inside(box, x, y) for box in boxes)
            for layer in LAYERS:
                tracks, blocked = capacity[layer]
                available = 0.0 if over_macro and layer in MACRO_BLOCKED else max(0.0, tracks - blocked[(column, row)])
                used = len(demand.get((layer, column, row), ()))
                for name in names + ["die"]:
                    total = totals[(name, layer)]
                    total[0] += available
                    total[1] += used
                    if available > 0:
                        total[2] = max(total[2], used / available)
                    total[3] += 1
    order = ["die", "middle band", "north row, over macros", "south row, over macros", "north row, channels",
             "south row, channels", "north row, edge strips", "south row, edge strips", "refill entry path, north row",
             "refill exit path, south row"]
    print(f"die {die[2] / 1000:.2f} x {die[3] / 1000:.2f} um, gcell {gcell / 1000:.2f} um, band {band[0] / 1000:.2f} .. "
          f"{band[1] / 1000:.2f} um, exit x {min(exits) / 1000:.2f} .. {max(exits) / 1000:.2f} um, entry x "
          f"{min(entries) / 1000:.2f} .. {max(entries) / 1000:.2f} um")
    print(f"{'region':32} {'gcells':>7} " + " ".join(f"{layer:>13}" for layer in LAYERS))
    for name in order:
        cells = totals[(name, "M2")][3]
        if not cells:
            continue
        figures = []
        for layer in LAYERS:
            available, used, peak, _ = totals[(name, layer)]
            figures.append(f"{100 * used / available:5.1f}%/{100 * peak:4.0f}%" if available else f"{'blocked':>13}")
        print(f"{name:32} {cells:7d} " + " ".join(f"{figure:>13}" for figure in figures))
    print("each layer: mean usage / peak gcell usage (nets with a guide in the gcell over its free tracks)")

    # the refill bus crosses the boundary of the eastern third in full, horizontally, in the band
    cut = die[0] + 2 * (die[2] - die[0]) // 3
    column = (cut - die[0]) // gcell
    band_rows = [row for row in range(rows) if band[0] <= die[1] + row * gcell + gcell // 2 < band[1]]
    figures = []
    for layer, (direction, _) in LAYERS.items():
        if direction != "H":
            continue
        tracks, blocked = capacity[layer]
        free = sum(max(0.0, tracks - blocked[(column, row)]) for row in band_rows)
        crossing = {net for net, boxes_of_net in guides.items() for x0, y0, x1, y1, name in boxes_of_net
                    if name == layer and x0 < cut < x1 and band[0] <= (y0 + y1) / 2 < band[1]}
        figures.append(f"{layer} {len(crossing)} of {free:.0f} free tracks ({100 * len(crossing) / free:.0f}%)")
    print(f"band across x = {cut / 1000:.2f} um, the boundary of the eastern third: " + ", ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
