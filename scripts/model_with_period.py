#!/usr/bin/env python3
"""Copy a timing model with the minimum_period arc of one clock set to a given value (a bad input for the views check)."""
import re
import sys


def main():
    if len(sys.argv) != 6:
        print("usage: model_with_period.py MODEL CLOCK PERIOD_PS LIBRARY_NAME OUTPUT")
        return 1
    model, clock, period, library, output = sys.argv[1:]
    text = open(model).read()
    pattern = (r'(related_pin : "%s";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")'
               r'[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+' % re.escape(clock))
    text, count = re.subn(pattern, lambda match: match.group(1) + period + match.group(2) + period, text)
    if count != 1:
        print(f"FAIL {model} has {count} minimum_period arcs of {clock}")
        return 1
    text, count = re.subn(r"^library \(\w+\)", f"library ({library})", text, count=1, flags=re.M)
    if count != 1:
        print(f"FAIL {model} has no library line")
        return 1
    open(output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
