#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of its first loaded net, which the view check must refuse."""
import re
import sys

source, target = sys.argv[1:3]
with open(source, encoding="utf-8") as handle:
    text = handle.read()
match = re.search(r"^\*D_NET .*?^\*END\n", text, re.M | re.S)
if not match:
    sys.exit(f"{source}: no *D_NET section")
with open(target, "w", encoding="utf-8") as handle:
    handle.write(text[:match.start()] + text[match.end():])
print(f"{target}: {match.group(0).split()[1]} dropped")
