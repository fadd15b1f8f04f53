#!/usr/bin/env python3
# every nth functional standard cell by name, 5% of them in all, moves one site east; clock buffers and gates
# stay, so that only the touched count fails
import math
import re
import sys

SHARE = 0.05
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeregfile)")

def_path, output_path = sys.argv[1:3]
with open(def_path, encoding="utf-8") as source:
    text = source.read()
site = int(re.search(r"^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)

# clock buffers and gates drive the clock nets
clock_cells = set()
for statement in nets.group(1).split(";"):
    if re.search(r"\+\s*USE CLOCK", statement):
        clock_cells.update(re.findall(r"\(\s*(\S+)\s+(?:Y|GCLK)\s*\)", statement))

masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
functional = sorted(name for name, master in masters.items() if not PHYSICAL.match(master))
candidates = [name for name in functional if name not in clock_cells and not masters[name].startswith("ICG")]
count = math.ceil(SHARE * len(functional))
selected = set(candidates[::len(candidates) // count][:count])


def shift(match):
    if match.group(2) not in selected:
        return match.group(0)
    return f"{match.group(1)}{int(match.group(3)) + site}"


body = re.sub(r"^(\s*- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)", shift, components.group(1), flags=re.M)
moved = sum(1 for old, new in zip(components.group(1).splitlines(), body.splitlines()) if old != new)
if moved != count:
    sys.exit(f"eco_touched_over_limit: {moved} cells moved of {count}")
with open(output_path, "w", encoding="utf-8") as output:
    output.write(text[:components.start(1)] + body + text[components.end(1):])
print(f"eco_touched_over_limit: {count} of {len(functional)} functional cells moved by {site} units")
