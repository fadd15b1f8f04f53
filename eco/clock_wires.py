#!/usr/bin/env python3
import argparse
import re
import sys

# default wire widths of the technology LEF, in database units of 1000 per um
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def split_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    entries = re.findall(r"^    - .*?;\n(?=    - |\Z)", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)) or "".join(entries) != match.group(2):
        raise ValueError(f"{name}: {len(entries)} entries read of {match.group(1)}")
    return match, entries


def net_name(entry):
    return entry.split(None, 2)[1]


def split_entry(entry):
    """Header (name, connections and properties) and the wiring statement of a NETS entry."""
    body = entry.rstrip()[:-1].rstrip()
    routed = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    if not routed:
        return body, ""
    wiring = body[routed.start():]
    tail = re.search(r"\n\s*\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", wiring)
    if tail:
        raise ValueError(f"{net_name(entry)}: property after the wiring")
    return body[:routed.start()], wiring


def held_paths(wiring, name):
    """Special wiring for one net's regular wiring: each wire with its end extensions, each via, each patch."""
    paths = []
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW) ", "\n" + wiring.strip())[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        width = WIDTHS[layer]
        points = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("TAPER",):
                position += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = points[-1][0] if values[0] == "*" and points else int(values[0])
                y = points[-1][1] if values[1] == "*" and points else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                x, y, _ = points[-1]
                paths += patch(layer, x + dx1, y + dy1, x + dx2, y + dy2)
                position = close + 1
            elif token == "VIRTUAL":
                raise ValueError(f"{name}: virtual wiring is not handled")
            else:
                x, y, _ = points[-1]
                paths.append(f"{layer} 0 ( {x} {y} ) {token}")
                position += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                paths.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            elif y1 == y2:
                low, high = sorted(((x1, e1), (x2, e2)))
                paths.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            else:
                raise ValueError(f"{name}: diagonal wire")
    return paths


def patch(layer, x1, y1, x2, y2):
    """A rectangle as special wires along its longer side, exactly.

    An odd width has no centre line on the grid, so such a rectangle becomes two overlapping wires one unit
    narrower. Rounding the width up instead let the router take a shape that only touched a clock wire's
    corner for one that ran beside it, and so judge it by side spacing where corner spacing applies.
    """
    horizontal = x2 - x1 >= y2 - y1
    low, high = (y1, y2) if horizontal else (x1, x2)
    width = high - low
    spans = [(low, high)] if width % 2 == 0 else [(low, high - 1), (low + 1, high)]
    paths = []
    for start, end in spans:
        middle = (start + end) // 2
        if horizontal:
            paths.append(f"{layer} {end - start} ( {x1} {middle} ) ( {x2} {middle} )")
        else:
            paths.append(f"{layer} {end - start} ( {middle} {y1} ) ( {middle} {y2} )")
    return paths


def replace_section(text, match, name, entries):
    section = f"{name} {len(entries)} ;\n" + "".join(entries) + f"END {name}\n"
    return text[:match.start()] + section + text[match.end():]


def hold(arguments):
    with open(arguments.input, encoding="utf-8") as source:
        text = source.read()
    nets_match, nets = split_section(text, "NETS")
    kept, held = [], []
    for entry in nets:
        header, wiring = split_entry(entry)
        if re.search(r"\+ USE CLOCK\b", header):
            header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
            paths = held_paths(wiring, net_name(entry))
            if not paths:
                raise ValueError(f"{net_name(entry)}: clock net without wires")
            held.append(header + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;\n")
        elif arguments.strip_signals:
            kept.append(header + " ;\n")
        else:
            kept.append(entry)
    if not held:
        raise ValueError("no clock net to hold")
    text = replace_section(text, nets_match, "NETS", kept)
    special_match, special = split_section(text, "SPECIALNETS")
    text = replace_section(text, special_match, "SPECIALNETS", special + held)
    with open(arguments.output, "w", encoding="utf-8") as target:
        target.write(text)
    print(f"clock_wires: {len(held)} clock nets held as special wiring, {len(kept)} other nets"
          f"{' without wires' if arguments.strip_signals else ''}")


def restore(arguments):
    with open(arguments.routed, encoding="utf-8") as source:
        text = source.read()
    with open(arguments.base, encoding="utf-8") as source:
        base_text = source.read()
    _, base_nets = split_section(base_text, "NETS")
    clock = {net_name(entry): entry for entry in base_nets if re.search(r"\+ USE CLOCK\b", split_entry(entry)[0])}
    special_match, special = split_section(text, "SPECIALNETS")
    remaining = [entry for entry in special if net_name(entry) not in clock]
    held = {net_name(entry) for entry in special} & set(clock)
    if held != set(clock):
        missing = sorted(set(clock) - held)
        raise ValueError(f"{len(missing)} base clock nets are not held in the routed DEF, such as {missing[:3]}")
    text = replace_section(text, special_match, "SPECIALNETS", remaining)
    nets_match, nets = split_section(text, "NETS")
    clash = [net_name(entry) for entry in nets if net_name(entry) in clock]
    if clash:
        raise ValueError(f"clock nets also among the routed nets: {clash[:3]}")
    text = replace_section(text, nets_match, "NETS", nets + list(clock.values()))
    with open(arguments.output, "w", encoding="utf-8") as target:
        target.write(text)
    print(f"clock_wires: {len(clock)} clock nets back with the base's wiring, {len(nets)} routed nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    # The router neither rips up nor reroutes special nets and takes their shapes as obstacles, so the clock
    # nets go in as special wiring and come back with the base's own entries, wires and all.
    hold_parser = commands.add_parser("hold", help="clock nets to special wiring, other nets kept or stripped")
    hold_parser.add_argument("input")
    hold_parser.add_argument("output")
    hold_parser.add_argument("--strip-signals", action="store_true")
    restore_parser = commands.add_parser("restore", help="clock nets back from the base DEF")
    restore_parser.add_argument("routed")
    restore_parser.add_argument("base")
    restore_parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        (hold if arguments.command == "hold" else restore)(arguments)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock_wires: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
