#!/usr/bin/env python3
"""Power tables of the low-power record from two sign-off runs: the figures of each, the register files' power by
table, the clock gates' own cost, and each table's clock pins by their toggle rate in the workload."""
import argparse
import csv
import os
import re
import sys

FIGURES = ["power_mw", "clock_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw"]
TABLES = ["pht", "lht", "brt"]


def fail(message):
    print(f"power_record: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(folder):
    import json
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    # pin and port names with their transitions a second; the file ends in the loop that applies them
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}: unparsed line {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if len(activity) < 1000:
        fail(f"{path} gives the activity of {len(activity)} pins")
    return activity


def read_netlist(folder):
    """Each macro's clock-pin nets, and the driver cell of every net."""
    path = os.path.join(folder, "layout", "final.v")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    clock_nets = {}
    drivers = {}
    for match in re.finditer(r'^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        if cell == "fakeregfile_128x64":
            clock_nets[name] = {pin: pins[pin].strip().lstrip("\\") for pin in ("rclk", "wclk")}
        for output in ("Y", "GCLK"):
            if output in pins:
                drivers[pins[output].strip().lstrip("\\")] = (name, cell)
    if len(clock_nets) != 20:
        fail(f"{path} holds {len(clock_nets)} register files, not 20")
    return clock_nets, drivers


def pin_rate(run, instance, pin):
    key = f"{instance}.{pin}"
    if key not in run["activity"]:
        fail(f"clock pin {instance}/{pin} has no activity")
    return run["activity"][key]


def table_of(name):
    match = re.search(r"gen_(pht|lht|brt)", name)
    if not match:
        fail(f"register file {name} belongs to no table")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off output folder of the revision with free-running clock pins")
    parser.add_argument("after", help="sign-off output folder of the revision with gated clock pins")
    parser.add_argument("--names", nargs=2, default=["bpu_eco", "bpu_lp"])
    parser.add_argument("--checks", nargs=2, help="the project's clock-check folders of the two layouts")
    options = parser.parse_args()
    runs = []
    for folder in (options.before, options.after):
        clock_nets, drivers = read_netlist(folder)
        runs.append({"figures": read_figures(folder), "instances": read_instances(folder),
                     "activity": read_activity(folder), "clock_nets": clock_nets, "drivers": drivers})
    names = options.names

    print("Sign-off power at the workload, mW")
    print()
    print(f"{'Figure':<24}{names[0]:>12}{names[1]:>12}{'change':>12}")
    for figure in FIGURES:
        before, after = (run["figures"][figure] for run in runs)
        print(f"{figure:<24}{before:>12.2f}{after:>12.2f}{after - before:>+12.2f}")
    print()

    # energy of one clock-pin transition, from the free-running revision's register files and its core clock
    before = runs[0]
    core_rate = before["activity"].get("clk")
    if not core_rate:
        fail("the core clock has no activity")
    internal = sum(float(before["instances"][name]["internal_w"]) for name in before["clock_nets"])
    transitions = 0.0
    for name in before["clock_nets"]:
        for pin in ("rclk", "wclk"):
            transitions += pin_rate(before, name, pin)
    energy = internal / transitions
    print(f"Register-file clock-pin energy: {energy * 1e12:.3f} pJ a transition ({names[0]}'s register files, "
          f"{internal * 1e3:.2f} mW internal over {transitions / 1e9:.2f} G transitions/s); core clock "
          f"{core_rate / 2e6:.1f} MHz")
    print()

    print("Register files by table (instance power without the 1.5 mW a macro that the limits add), mW")
    print()
    print(f"{'Table':<8}{names[0]:>12}{names[1]:>12}{'change':>12}")
    for table in TABLES:
        totals = [sum(float(run["instances"][name]["total_w"]) for name in run["clock_nets"] if table_of(name) == table)
                  for run in runs]
        print(f"{table.upper():<8}{totals[0] * 1e3:>12.2f}{totals[1] * 1e3:>12.2f}{(totals[1] - totals[0]) * 1e3:>+12.2f}")
    print()

    print("Clock pins by table, toggle rate as a share of the core clock and power at that rate, mW")
    print()
    print(f"{'Pins':<10}{'count':>6}{names[0] + ' rate':>14}{names[1] + ' rate':>14}{names[0]:>10}{names[1]:>10}{'saved':>10}")
    saved_total = 0.0
    for table in TABLES:
        for pin in ("rclk", "wclk"):
            rates = []
            for run in runs:
                values = []
                for name in run["clock_nets"]:
                    if table_of(name) == table:
                        values.append(pin_rate(run, name, pin))
                rates.append(values)
            count = len(rates[0])
            power = [sum(values) * energy * 1e3 for values in rates]
            share = [sum(values) / count / core_rate for values in rates]
            saved_total += power[0] - power[1]
            print(f"{table.upper() + ' ' + pin:<10}{count:>6}{share[0]:>14.3f}{share[1]:>14.3f}{power[0]:>10.2f}"
                  f"{power[1]:>10.2f}{power[0] - power[1]:>10.2f}")
    print(f"{'all':<10}{40:>6}{'':>14}{'':>14}{'':>10}{'':>10}{saved_total:>10.2f}")
    print()

    # the gates and the buffer that the tree builder puts at the root of each gated net
    after = runs[1]
    gates = [name for name in after["instances"] if ".gen_gates." in name]
    buffers = set()
    for nets in after["clock_nets"].values():
        for net in nets.values():
            driver = after["drivers"].get(net)
            if driver and driver[1].startswith("BUF"):
                buffers.add(driver[0])
    gate_power = sum(float(after["instances"][name]["total_w"]) for name in gates)
    buffer_power = sum(float(after["instances"][name]["total_w"]) for name in buffers if name in after["instances"])
    print(f"Clock gates of {names[1]}: {len(gates)} gates {gate_power * 1e3:.3f} mW, {len(buffers)} root buffers of "
          f"their nets {buffer_power * 1e3:.3f} mW, together {(gate_power + buffer_power) * 1e3:.3f} mW")
    if len(gates) != 40:
        fail(f"{names[1]} has {len(gates)} register-file clock gates, not 40")
    print()

    print("Timing, drop, tree and size")
    print()
    rows = [("setup, func SS (ps)", "setup_slack_func_SS_ns", 1e3), ("hold, func FF (ps)", "hold_slack_func_FF_ns", 1e3),
            ("worst hold, any corner (ps)", "hold_slack_ns", 1e3), ("setup, shift SS (ps)", "setup_slack_shift_SS_ns", 1e3),
            ("IR drop (%)", "ir_drop_pct", 1), ("synthesized cells", "synth_cells", 1), ("placed cells", "placed_cells", 1)]
    print(f"{'Figure':<30}{names[0]:>12}{names[1]:>12}")
    for label, figure, scale in rows:
        values = [run["figures"].get(figure) for run in runs]
        if None in values:
            fail(f"figure {figure} is missing")
        print(f"{label:<30}" + "".join(f"{value * scale:>12.2f}" if scale != 1 or isinstance(value, float) and figure == "ir_drop_pct"
                                       else f"{value:>12}" for value in values))
    if options.checks:
        pattern = re.compile(r"^PASS (SS|TT|FF)_clk_(insertion|skew|macro_spread)\s+([0-9.]+) ps")
        figures = []
        for folder in options.checks:
            found = {}
            for corner in ("SS", "TT", "FF"):
                path = os.path.join(folder, "clocks", f"{corner}.log")
                if not os.path.exists(path):
                    fail(f"{path} is missing")
                for line in open(path):
                    match = pattern.match(line)
                    if match:
                        found[(match.group(2), match.group(1))] = float(match.group(3))
            if len(found) != 9:
                fail(f"{folder}: {len(found)} of 9 passing clock figures found")
            figures.append(found)
        for kind in ("insertion", "skew", "macro_spread"):
            for corner in ("SS", "TT", "FF"):
                label = f"clk {kind.replace('_', ' ')}, {corner} (ps)"
                print(f"{label:<30}{figures[0][(kind, corner)]:>12.1f}{figures[1][(kind, corner)]:>12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
