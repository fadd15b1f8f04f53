#!/usr/bin/env python3
"""Judges that a layout's signal pins equal a reference layout's: the same ports, and each on the same layer
with the same box, so that a top takes either layout in the same place."""
import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from pin_plan import read_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_def")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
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
