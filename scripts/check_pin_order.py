#!/usr/bin/env python3
"""Judges a layout's signal pins against a reference on a die of another size: ports, sides, layers and the order
along each side, the refill buses' thirds and overlaps."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_pins import read_plan  # noqa: E402
from pin_plan import read_pins  # noqa: E402

SIDES = ("west", "east", "north", "south")


def read_die(path):
    units = die = None
    with open(path, encoding="utf-8") as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
                if not match:
                    raise ValueError(f"{path}: die area is not one rectangle: {line.strip()!r}")
                die = tuple(int(value) for value in match.groups())
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or die is None:
        raise ValueError(f"{path} has no units or no die area")
    return die, units


def side_of(box, die):
    x0, y0, x1, y1 = box
    touching = [side for side, touches in zip(SIDES, (x0 == die[0], x1 == die[2], y1 == die[3], y0 == die[1]))
                if touches]
    if len(touching) == 1:
        return touching[0]
    return "corner" if touching else "inside"


def centre_along(side, box):
    return box[1] + box[3] if side in ("west", "east") else box[0] + box[2]


def read_layout(path, die=None, units=None):
    if path.endswith(".tcl"):
        pins = read_plan(path)
    else:
        pins, _ = read_pins(path)
        die, units = read_die(path)
    names = [pin[0] for pin in pins]
    if len(set(names)) != len(names):
        raise ValueError(f"{path} names a pin twice")
    if not pins:
        raise ValueError(f"{path} has no signal pin")
    table = {}
    for name, layer, *box, _ in pins:
        table[name] = {"layer": layer, "box": tuple(box), "side": side_of(box, die)}
    return table, die, units


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name:<15} {detail}")
    return 0 if ok else 1


def order_faults(side, names, reference, layout):
    """Adjacent pairs on one side whose layout order contradicts the reference's; reference ties are free."""
    want = {name: centre_along(side, reference[name]["box"]) for name in names}
    have = {name: centre_along(side, layout[name]["box"]) for name in names}
    ordered = sorted(names, key=want.get)
    rank = {}
    for index, name in enumerate(ordered):
        earlier = ordered[index - 1] if index else None
        rank[name] = rank[earlier] if earlier and want[earlier] == want[name] else index
    placed = sorted(names, key=lambda name: (have[name], rank[name]))
    faults = []
    for first, second in zip(placed, placed[1:]):
        tied = have[first] == have[second]
        if rank[first] > rank[second] or (tied and rank[first] != rank[second]):
            faults.append(f"{first} {'level with' if tied else 'before'} {second}")
    return faults


def overlaps(layout):
    found = []
    by_layer = {}
    for name, pin in layout.items():
        by_layer.setdefault(pin["layer"], []).append((pin["box"], name))
    for layer, boxes in sorted(by_layer.items()):
        boxes.sort()
        for index, (box, name) in enumerate(boxes):
            for other, other_name in boxes[index + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    found.append(f"{name} and {other_name} on {layer}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="pin plan (.tcl) or layout (.def)")
    parser.add_argument("def_file")
    parser.add_argument("--reference-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die of a pin plan in um, with its origin at 0 0")
    parser.add_argument("--reference-units", type=int, default=1000, help="database units per um of a pin plan")
    arguments = parser.parse_args()
    try:
        if arguments.reference.endswith(".tcl"):
            if not arguments.reference_die:
                raise ValueError(f"{arguments.reference} is a pin plan and needs --reference-die")
            width, height = (round(size * arguments.reference_units) for size in arguments.reference_die)
            reference, _, _ = read_layout(arguments.reference, (0, 0, width, height), arguments.reference_units)
        elif arguments.reference_die:
            raise ValueError("--reference-die is given with a reference layout, whose die is its own")
        else:
            reference, _, _ = read_layout(arguments.reference)
        layout, die, units = read_layout(arguments.def_file)
    except (OSError, ValueError) as error:
        return report("inputs", False, str(error))
    stray = sorted(name for name, pin in reference.items() if pin["side"] not in SIDES)
    if stray:
        return report("inputs", False, f"{len(stray)} reference pins on no single side of the reference die, "
                      f"such as {stray[0]} ({reference[stray[0]]['side']})")

    failures = 0

    # ports
    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    common = sorted(set(reference) & set(layout))
    failures += report("pin_names", not (missing or extra),
                       f"{len(layout)} signal pins against {len(reference)} of the reference: {len(missing)} missing "
                       f"{missing[:3]}, {len(extra)} extra {extra[:3]}")

    # sides and layers
    moved = [f"{name} {layout[name]['side']}" for name in common if layout[name]["side"] != reference[name]["side"]]
    counts = ", ".join(f"{sum(layout[name]['side'] == side for name in common)} {side}" for side in SIDES)
    failures += report("pin_sides", bool(common) and not moved,
                       f"{counts}; {len(moved)} off the reference's side {moved[:3]}")
    relayered = [f"{name} {layout[name]['layer']}" for name in common
                 if layout[name]["layer"] != reference[name]["layer"]]
    failures += report("pin_layers", bool(common) and not relayered,
                       f"{len(common) - len(relayered)} of {len(common)} on the reference's layer, "
                       f"{len(relayered)} not {relayered[:3]}")

    # order along each side
    faults = []
    judged = 0
    for side in SIDES:
        names = [name for name in common if layout[name]["side"] == side == reference[name]["side"]]
        judged += len(names)
        faults += [f"{side}: {fault}" for fault in order_faults(side, names, reference, layout)]
    failures += report("pin_order", judged > 0 and not faults,
                       f"{judged} pins judged along their sides, {len(faults)} out of the reference's order "
                       f"{faults[:2]}")

    # refill thirds
    die_width = die[2] - die[0]
    thirds = []
    for bus, side, first, last, wanted in (("refill_in", "north", 1, 2, "north middle third"),
                                           ("refill_out", "south", 2, 3, "south eastern third")):
        pattern = re.compile(rf"^{bus}\[\d+\]$")
        names = [name for name in layout if pattern.match(name)]
        outside = [name for name in names if layout[name]["side"] != side
                   or 3 * (layout[name]["box"][0] - die[0]) < first * die_width
                   or 3 * (layout[name]["box"][2] - die[0]) > last * die_width]
        expected = sum(bool(pattern.match(name)) for name in reference)
        span = (f"x {(min(layout[name]['box'][0] for name in names) - die[0]) / units:.3f} to "
                f"{(max(layout[name]['box'][2] for name in names) - die[0]) / units:.3f} um" if names else "none")
        thirds.append((names, outside, expected,
                       f"{len(names)} of {expected} {bus} pins ({span}), {len(outside)} outside the "
                       f"{wanted} ({first * die_width / 3 / units:.3f} to {last * die_width / 3 / units:.3f} um) "
                       f"{outside[:2]}"))
    failures += report("refill_thirds",
                       all(names and not outside and len(names) == expected for names, outside, expected, _ in thirds),
                       "; ".join(detail for *_, detail in thirds))

    # shorts between pins
    found = overlaps(layout)
    failures += report("pin_overlap", not found,
                       f"{len(found)} pairs of pins on one layer overlapping or touching {found[:2]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
