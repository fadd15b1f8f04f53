#!/usr/bin/env python3
"""Copy the equivalence check's list of differing points (difference/points.txt of a fix) without its
"differs" lines, as a check that missed every point would write it. The fix's register comparison must
refuse it, since the cones tell those points apart."""
import sys

source, target = sys.argv[1:3]
with open(source, encoding="utf-8") as handle:
    lines = handle.read().splitlines()
dropped = [line.split()[1] for line in lines if line.startswith("differs ")]
if not dropped:
    sys.exit(f"{source}: no differing point to drop")
with open(target, "w", encoding="utf-8") as handle:
    handle.write("".join(f"{line}\n" for line in lines if not line.startswith("differs ")))
print(f"{target}: {', '.join(dropped)} dropped")
