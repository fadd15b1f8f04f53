#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
ELEMENT = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b[^\n]*\n", re.M | re.S)


def read_elements(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        text = source.read()
    text = re.sub(r"`(timescale|celldefine|endcelldefine|default_nettype)\b[^\n]*", "", text)
    elements = [(match.group(1), match.group(2), match.group(0)) for match in ELEMENT.finditer(text)]
    if not elements:
        raise SystemExit(f"cell_models: {path} holds no module")
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--require", help="netlist whose every cell must have a model")
    arguments = parser.parse_args()

    # The kit's behavioural files hold the regular threshold alone, and a function does not change with the
    # threshold, so each cell is written again under the other flavours' names. A repeated element is kept once.
    written = {}
    for path in arguments.models:
        for kind, name, text in read_elements(path):
            if name in written:
                continue
            written[name] = text
            match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", name)
            if kind != "module" or not match:
                continue
            for flavour in FLAVOURS:
                twin = match.group(1) + flavour
                if twin not in written:
                    written[twin] = re.sub(rf"\b{name}\b", twin, text, count=1)

    if arguments.require:
        with open(arguments.require, encoding="utf-8") as netlist:
            masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", netlist.read(), re.M))
        masters -= {"module", "input", "output", "wire", "inout", "assign", "fakeregfile_128x64"}
        missing = sorted(masters - set(written))
        if missing:
            print(f"cell_models: no model for {len(missing)} cells: {' '.join(missing[:8])}", file=sys.stderr)
            return 1

    with open(arguments.output, "w", encoding="utf-8") as output:
        output.write("`timescale 1ns/1ps\n")
        for text in written.values():
            output.write(text)
    print(f"cell_models: {len(written)} models in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
