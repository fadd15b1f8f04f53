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


def route_list(path):
    with open(path, encoding="utf-8") as source:
        return {line.strip() for line in source if line.strip()}


def hold(arguments):
    with open(arguments.input, encoding="utf-8") as source:
        text = source.read()
    nets_match, nets = split_section(text, "NETS")
    routed = route_list(arguments.route) if arguments.route else None
    kept, held, bare = [], [], 0
    for entry in nets:
        header, wiring = split_entry(entry)
        if routed is not None:
            # every net but the listed ones held, so that the router sees only those
            if net_name(entry) in routed:
                kept.append(header + " ;\n")
                continue
            if not wiring:
                kept.append(entry)
                bare += 1
                continue
        elif not re.search(r"\+ USE CLOCK\b", header):
            kept.append(header + " ;\n" if arguments.strip_signals else entry)
            continue
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        paths = held_paths(wiring, net_name(entry))
        if not paths:
            raise ValueError(f"{net_name(entry)}: clock net without wires")
        held.append(header + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;\n")
    if not held:
        raise ValueError("no clock net to hold" if routed is None else "no net to hold")
    text = replace_section(text, nets_match, "NETS", kept)
    special_match, special = split_section(text, "SPECIALNETS")
    text = replace_section(text, special_match, "SPECIALNETS", special + held)
    with open(arguments.output, "w", encoding="utf-8") as target:
        target.write(text)
    if routed is not None:
        print(f"clock_wires: {len(held)} nets held as special wiring, {len(kept) - bare} listed nets without wires, "
              f"{bare} unrouted nets left as they are")
    else:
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


def splice(arguments):
    """The start DEF with the listed nets' entries from the routed DEF, every other byte as it was."""
    with open(arguments.routed, encoding="utf-8") as source:
        routed_text = source.read()
    with open(arguments.start, encoding="utf-8") as source:
        text = source.read()
    listed = route_list(arguments.route)
    _, routed_nets = split_section(routed_text, "NETS")
    routed = {net_name(entry): entry for entry in routed_nets}
    unlisted = sorted(set(routed) - listed)
    nets_match, nets = split_section(text, "NETS")
    start = {net_name(entry) for entry in nets}
    missing = sorted(name for name in listed if name not in routed and name not in start)
    if missing:
        raise ValueError(f"listed nets in neither DEF: {missing[:3]}")
    spliced = [routed[net_name(entry)] if net_name(entry) in listed else entry
               for entry in nets if net_name(entry) not in listed or net_name(entry) in routed]
    added = [routed[name] for name in sorted(listed - start) if name in routed]
    dropped = sorted(name for name in listed & start if name not in routed)
    unwired = [name for name in sorted(listed) if name in routed and not split_entry(routed[name])[1]]
    text = replace_section(text, nets_match, "NETS", spliced + added)
    with open(arguments.output, "w", encoding="utf-8") as target:
        target.write(text)
    print(f"clock_wires: {len(listed & set(routed))} nets spliced from the routed DEF ({len(added)} new, "
          f"{len(dropped)} dropped), {len(unlisted)} unlisted nets of the routed DEF ignored")
    if unwired:
        raise ValueError(f"{len(unwired)} listed nets without wires, such as {unwired[:3]}")


def shapes(wiring):
    """Each wire and via of a net's wiring, with its points resolved, as (layers, text) pairs."""
    result = []
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW) ", "\n" + wiring.strip())[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        points, position, vias = [], 0, []
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = points[-1][0] if values[0] == "*" and points else values[0]
                y = points[-1][1] if values[1] == "*" and points else values[1]
                points.append((x, y) + tuple(values[2:]))
                position = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token == "RECT":
                close = tokens.index(")", position + 1)
                result.append(((layer,), f"{layer} RECT {points[-1]} {tokens[position + 2:close]}"))
                position = close + 1
            elif token == "TAPER" or token == "VIRTUAL":
                position += 1
            else:
                vias.append((token, points[-1]))
                position += 1
        if len(points) > 1:
            result.append(((layer,), f"{layer} {points}"))
        for via, point in vias:
            result.append((via_layers(via, layer), f"{via} {point}"))
    return result


def via_layers(via, layer):
    """The cut layer of a via and the two metals it encloses, from its name (VIA12, VIA23_1_4_36_36, via1_2_...)."""
    match = re.match(r"(?i)via(\d)(?:_?(\d))?", via)
    if not match:
        raise ValueError(f"via {via} on {layer}: unknown layers")
    cut = int(match.group(1))
    return (f"M{cut}", f"V{cut}", f"M{cut + 1}")


def compare(arguments):
    """Every unlisted net and every other section of the final DEF as the start has it; the layers that changed."""
    with open(arguments.start, encoding="utf-8") as source:
        start_text = source.read()
    with open(arguments.final, encoding="utf-8") as source:
        final_text = source.read()
    listed = route_list(arguments.route)
    start_match, start_nets = split_section(start_text, "NETS")
    final_match, final_nets = split_section(final_text, "NETS")
    faults = []
    if start_text[:start_match.start()] != final_text[:final_match.start()]:
        faults.append("the sections ahead of NETS differ")
    if start_text[start_match.end():] != final_text[final_match.end():]:
        faults.append("the sections after NETS differ")
    start = {net_name(entry): entry for entry in start_nets}
    final = {net_name(entry): entry for entry in final_nets}
    changed_unlisted = sorted(name for name in set(start) | set(final) - listed
                              if name not in listed and start.get(name) != final.get(name))
    if changed_unlisted:
        faults.append(f"{len(changed_unlisted)} unlisted nets differ, such as {changed_unlisted[:3]}")
    layers, rerouted = {}, []
    for name in sorted(listed):
        before = shapes(split_entry(start[name])[1]) if name in start else []
        after = shapes(split_entry(final[name])[1]) if name in final else []
        if sorted(text for _, text in before) == sorted(text for _, text in after):
            continue
        rerouted.append(name)
        counts = {}
        for sign, group in ((1, before), (-1, after)):
            for shape_layers, text in group:
                counts[(shape_layers, text)] = counts.get((shape_layers, text), 0) + sign
        for (shape_layers, _), count in counts.items():
            if count:
                for layer in shape_layers:
                    layers.setdefault(layer, set()).add(name)
    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    with open(arguments.report, "w", encoding="utf-8") as report:
        report.write(f"nets listed\t{len(listed)}\nnets rerouted\t{len(rerouted)}\n"
                     f"unlisted nets unchanged\t{len(set(start) - listed)}\n"
                     f"layers changed\t{' '.join(order)}\n")
        for name in rerouted:
            report.write(f"rerouted\t{name}\n")
        for layer in order:
            report.write(f"layer\t{layer}\t{len(layers[layer])} nets\n")
        for fault in faults:
            report.write(f"fault\t{fault}\n")
    print(f"clock_wires: {len(rerouted)} nets rerouted, layers changed: {' '.join(order) or 'none'}, "
          f"{len(set(start) - listed)} other nets {'unchanged' if not faults else 'checked'}")
    if faults:
        raise ValueError("; ".join(faults))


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
    hold_parser.add_argument("--route", help="hold every net but these, one name a line, which lose their wires")
    splice_parser = commands.add_parser("splice", help="listed nets from the routed DEF into the start DEF")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("start")
    splice_parser.add_argument("output")
    splice_parser.add_argument("--route", required=True)
    compare_parser = commands.add_parser("compare", help="unlisted nets as the start has them, and the layers changed")
    compare_parser.add_argument("start")
    compare_parser.add_argument("final")
    compare_parser.add_argument("report")
    compare_parser.add_argument("--route", required=True)
    arguments = parser.parse_args()
    actions = {"hold": hold, "restore": restore, "splice": splice, "compare": compare}
    try:
        actions[arguments.command](arguments)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock_wires: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
