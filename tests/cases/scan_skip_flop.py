#!/usr/bin/env python3
# one link of chain 2 bypasses a flop: the scan input of the flop halfway along is joined to the net that
# feeds its predecessor, so the chain shifts one place short and with the opposite polarity
import re
import sys

CHAIN = 2

netlist_path, record_path, output_path = sys.argv[1:4]
with open(record_path, encoding="utf-8") as record:
    names = [line.split(maxsplit=2)[2].strip() for line in record if line.startswith(f"{CHAIN} ")]
middle = len(names) // 2
previous, skipped, following = (name.replace("\\", "") for name in names[middle - 1:middle + 2])

with open(netlist_path, encoding="utf-8") as netlist:
    text = netlist.read()


def scan_input(name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan_skip_flop: {name} is not in {netlist_path}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match, pin


instance, pin = scan_input(following)
_, feed = scan_input(skipped)
start = instance.start(1) + pin.start(1)
text = text[:start] + feed.group(1) + text[instance.start(1) + pin.end(1):]
with open(output_path, "w", encoding="utf-8") as output:
    output.write(text)
print(f"scan_skip_flop: chain {CHAIN} bypasses {skipped} after {previous}")
