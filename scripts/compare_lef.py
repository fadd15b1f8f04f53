#!/usr/bin/env python3
"""Two block abstracts are the same: header, every pin with its shapes, and the obstructions, in any order."""
import re
import sys


def blocks(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S))
    obstructions = re.findall(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    rest = re.sub(r"^  OBS\n.*?^  END\n", "", rest, flags=re.M | re.S)
    return pins, obstructions, rest


def main():
    first, second = sys.argv[1:3]
    pins_a, obs_a, rest_a = blocks(first)
    pins_b, obs_b, rest_b = blocks(second)
    faults = []
    if not pins_a:
        faults.append(f"{first} has no pins")
    if set(pins_a) != set(pins_b):
        faults.append(f"pins differ: {sorted(set(pins_a) ^ set(pins_b))[:3]}")
    faults += [f"pin {name} differs" for name in sorted(set(pins_a) & set(pins_b)) if pins_a[name] != pins_b[name]]
    if obs_a != obs_b:
        faults.append("obstructions differ")
    if rest_a != rest_b:
        faults.append("header or size differs")
    if faults:
        print(f"FAIL lef_equal {second} against {first}: {len(faults)} faults, {faults[:3]}")
        return 1
    print(f"ok   lef_equal {second} equals {first}: {len(pins_a)} pins, {len(obs_a)} obstruction blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
