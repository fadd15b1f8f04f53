#!/usr/bin/env python3
# the first flop on the first clock leaf by name moves to the next leaf, a leaf being a clock net that drives
# only clock pins; components and routing stay as they were
import re
import sys

def_path, output_path = sys.argv[1:3]
with open(def_path, encoding="utf-8") as source:
    text = source.read()
nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)
leaves = {}
for statement in re.finditer(r"^\s*- (\S+)[^;]*;", nets.group(1), re.M):
    if re.search(r"\+\s*USE CLOCK", statement.group(0)):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(0).split("+")[0])
        flops = [instance for instance, pin in pins if pin == "CLK"]
        if flops and len(flops) == len(pins) - 1:
            leaves[statement.group(1)] = (statement, sorted(flops))
source_net, target_net = sorted(leaves)[:2]
flop = leaves[source_net][1][0]

edits = []
for name in (source_net, target_net):
    statement = leaves[name][0]
    old = statement.group(0)
    if name == source_net:
        new = re.sub(r"\s*\(\s*" + re.escape(flop) + r"\s+CLK\s*\)", "", old, count=1)
    else:
        head = f"- {name}"
        new = old.replace(head, f"{head} ( {flop} CLK )", 1)
    edits.append((statement.start(), statement.end(), new))

# the later statement goes first, so that the earlier one's offsets hold
body = nets.group(1)
for start, end, new in sorted(edits, reverse=True):
    body = body[:start] + new + body[end:]
with open(output_path, "w", encoding="utf-8") as output:
    output.write(text[:nets.start(1)] + body + text[nets.end(1):])
print(f"eco_clock_leaf_changed: ({flop} CLK) moved from {source_net} to {target_net}")
