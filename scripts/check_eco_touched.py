#!/usr/bin/env python3
import argparse
import math
import re
import sys

LIMIT = 0.04
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fakeregfile")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)|\+\s*(UNPLACED)\b")
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b")


def read_text(path):
    with open(path, encoding="utf-8") as source:
        return source.read()


def section(text, name, path):
    """Header count and body of a DEF section; raises ValueError when it is absent."""
    match = re.search(rf"^\s*{name} (\d+) ;\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body, name, count, path):
    """The statements of a section, each one from its leading '-' to its ';'."""
    parts = [part.strip() for part in body.split(";")]
    if parts and not parts[-1]:
        parts.pop()
    for part in parts:
        if not part.startswith("-"):
            raise ValueError(f"{path}: unparsed {name} statement '{part[:80]}'")
    if len(parts) != count:
        raise ValueError(f"{path}: {len(parts)} {name} read, the header gives {count}")
    return parts


def read_components(text, path):
    """Instance name -> (master, placement), the placement as (status, x, y, orientation)."""
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body, "COMPONENTS", count, path):
        words = statement.split(None, 3)
        if len(words) < 3 or words[2].startswith("+"):
            raise ValueError(f"{path}: unparsed component '{statement[:80]}'")
        name, master = words[1], words[2]
        match = PLACEMENT.search(statement)
        if match is None:
            if STATUS.search(statement):
                raise ValueError(f"{path}: unparsed placement '{statement[:80]}'")
            placement = ("none",)
        elif match.group(5):
            placement = ("UNPLACED",)
        else:
            placement = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        if name in components:
            raise ValueError(f"{path}: component {name} given twice")
        components[name] = (master, placement)
    return components


def read_layout(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    return int(units.group(1)), read_components(text, path)


def examples(names):
    shown = ", ".join(sorted(names)[:3])
    return f" ({shown}{', ...' if len(names) > 3 else ''})" if names else ""


def line(verdict, name, message):
    print(f"{verdict} {name:<29} {message}")


def fail(message):
    line("FAIL", "eco_touched", message)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that an ECO adds, removes, resizes or moves")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    arguments = parser.parse_args()
    try:
        base_units, base = read_layout(arguments.base_def)
        eco_units, eco = read_layout(arguments.eco_def)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return fail(str(error))
    if base_units != eco_units:
        return fail(f"database units differ: {base_units} in the base, {eco_units} in the ECO")

    # Fill is redrawn after every routing change, so it is left out on both sides. Taps and macros are left
    # out of the base, which makes the limit stricter, but a change to either still counts as touched.
    base_cells = {name: cell for name, cell in base.items() if not FILL.match(cell[0])}
    eco_cells = {name: cell for name, cell in eco.items() if not FILL.match(cell[0])}
    functional = sum(1 for master, _ in base_cells.values() if not (TAP.match(master) or MACRO.match(master)))
    if functional == 0:
        return fail(f"{arguments.base_def}: no standard cells besides fill and taps")

    added = eco_cells.keys() - base_cells.keys()
    removed = base_cells.keys() - eco_cells.keys()
    common = base_cells.keys() & eco_cells.keys()
    resized = {name for name in common if base_cells[name][0] != eco_cells[name][0]}
    moved = {name for name in common - resized if base_cells[name][1] != eco_cells[name][1]}
    touched = len(added) + len(removed) + len(resized) + len(moved)
    limit = math.floor(LIMIT * functional)

    line("info", "base_cells", f"{functional:,} standard cells in the base without fill, taps and macros")
    line("info", "added", f"{len(added):,}{examples(added)}")
    line("info", "removed", f"{len(removed):,}{examples(removed)}")
    line("info", "resized", f"{len(resized):,}{examples(resized)}")
    line("info", "moved", f"{len(moved):,}{examples(moved)}")
    verdict = "PASS" if touched <= limit else "FAIL"
    line(verdict, "eco_touched", f"{touched:,} of {functional:,} ({100 * touched / functional:.2f}%), "
         f"limit {limit:,}: added {len(added):,}, removed {len(removed):,}, resized {len(resized):,}, "
         f"moved {len(moved):,}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
