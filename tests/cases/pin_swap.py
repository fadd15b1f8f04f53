#!/usr/bin/env python3
# the southernmost west-edge pin and the next of its layer and shape exchange places, so only the order changes
import re
import sys

def_path, output_path = sys.argv[1:3]
with open(def_path, encoding="utf-8") as source:
    text = source.read()
die_west = int(re.search(r"^\s*DIEAREA \( (-?\d+) ", text, re.M).group(1))
pins = re.search(r"^PINS \d+ ;$(.*?)^END PINS", text, re.M | re.S)

west = []
for statement in re.finditer(r"^\s*- (\S+) \+ NET [^;]*;", pins.group(1), re.M | re.S):
    body = statement.group(0)
    if "+ USE POWER" in body or "+ USE GROUND" in body:
        continue
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    if not (shape and place):
        continue
    layer, *box = shape.groups()
    x, y = (int(value) for value in place.groups())
    if x + int(box[0]) == die_west:
        offset = pins.start(1) + statement.start()
        span = (offset + place.start(), offset + place.end())
        west.append((y + (int(box[1]) + int(box[3])) / 2, statement.group(1), layer, tuple(box), span, place.group(0)))

west.sort()
first = west[0]
second = next((pin for pin in west[1:] if pin[2:4] == first[2:4]), None)
if second is None:
    sys.exit(f"pin_swap: no second west-edge pin like {first[1]} in {def_path}")

# the later placement is replaced first, so the earlier one's offsets still hold
for target, source_place in sorted([(first[4], second[5]), (second[4], first[5])], reverse=True):
    text = text[:target[0]] + source_place + text[target[1]:]
with open(output_path, "w", encoding="utf-8") as output:
    output.write(text)
print(f"pin_swap: {first[1]} and {second[1]} ({first[2]}) exchanged on the west edge")
