#!/usr/bin/env python3
# the first clock buffer by name moves one site east, its routing and connections as they were
import re
import sys

def_path, output_path = sys.argv[1:3]
with open(def_path, encoding="utf-8") as source:
    text = source.read()
site = int(re.search(r"^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)
buffers = set()
for statement in nets.group(1).split(";"):
    if re.search(r"\+\s*USE CLOCK", statement):
        buffers.update(re.findall(r"\(\s*(\S+)\s+Y\s*\)", statement))
buffer = min(buffers)

components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
pattern = r"^(\s*- " + re.escape(buffer) + r" \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)"
body, edits = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + site}", components.group(1),
                      flags=re.M)
if edits != 1:
    sys.exit(f"eco_clock_buffer_moved: {buffer} found {edits} times")
with open(output_path, "w", encoding="utf-8") as output:
    output.write(text[:components.start(1)] + body + text[components.end(1):])
print(f"eco_clock_buffer_moved: {buffer} moved by {site} units")
