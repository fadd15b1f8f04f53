#!/usr/bin/env python3
"""Judges that a layout's signal pins equal a reference layout's, or a pin plan's: the same ports, and each on
the same layer with the same box, so that a top takes either layout in the same place."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_plan import read_pins  # noqa: E402


PLAN_ENTRY = re.compile(r"^\s*\{\{(\S+)\} (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (FIXED|PLACED)\}\s*$")


def read_plan(path):
    pins = []
    with open(path, encoding="utf-8") as source:
        lines = source.read().splitlines()
    body = [line for line in lines if line.strip() and not line.startswith("#") and line.strip() not in ("set pin_plan {", "}")]
    for line in body:
        match = PLAN_ENTRY.match(line)
        if not match:
            raise ValueError(f"{path}: unread line {line.strip()!r}")
        name, layer, *box, status = match.groups()
        pins.append((name, layer, *(int(value) for value in box), status))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_def")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        if arguments.reference_def.endswith(".tcl"):
            reference = read_plan(arguments.reference_def)
        else:
            reference, _ = read_pins(arguments.reference_def)
        layout, _ = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pins_equal       {error}")
        return 1
    if not reference:
        print(f"FAIL pins_equal       {arguments.reference_def} has no signal pin")
        return 1
    want = {pin[0]: pin[1:6] for pin in reference}
    have = {pin[0]: pin[1:6] for pin in layout}
    missing = sorted(set(want) - set(have))
    extra = sorted(set(have) - set(want))
    moved = sorted(name for name in set(want) & set(have) if want[name] != have[name])
    ok = not (missing or extra or moved)
    print(f"{'PASS' if ok else 'FAIL'} pins_equal       {len(have)} signal pins against {len(want)} of the reference: "
          f"{len(moved)} on another layer or box {moved[:3]}, {len(missing)} missing {missing[:3]}, "
          f"{len(extra)} extra {extra[:3]}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
