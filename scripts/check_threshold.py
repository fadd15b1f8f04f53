#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist, encoding="utf-8") as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"FAIL slvt_share                   {error}")
        return 1

    # standard cells by threshold flavour; taps and fill have no logic and are left out
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M):
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
        if match:
            if not PHYSICAL.match(master):
                counts[match.group(1)] += 1
        elif master not in ("module", "fakeregfile_128x64"):
            unknown.add(master)
    cells = sum(counts.values())
    if unknown or not cells:
        print(f"FAIL slvt_share                   {cells} standard cells, unknown masters {sorted(unknown)[:4]}")
        return 1

    share = counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} slvt_share                   {counts['SL']} of {cells} standard cells SLVT, {100 * share:.1f}%, "
          f"limit {100 * LIMIT:.0f}% (LVT {counts['L']}, RVT {counts['R']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
