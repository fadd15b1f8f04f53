#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from check_eco_touched import MACRO, line, read_components, read_text, section, statements

CLOCK_PORTS = ("clk", "ring_clk")
GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(ASYNC_)?DFF|^SDF|^DHL|^DLL|^ICG|^fakeregfile")
# every output pin name of the standard-cell kit
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_PARTS = {"SHAPE", "MASK", "RECT", "VIRTUAL"}
SHOWN = 5

NET = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
USE = re.compile(r"\+\s*USE\s+(\S+)")


class Net:
    def __init__(self, name, connections, rest):
        self.name = name
        self.connections = connections
        self.rest = rest
        use = USE.search(rest)
        self.use = use.group(1) if use else None

    def details(self, path):
        """Routing paths as a multiset of normalized text, and the options other than routing."""
        tokens = self.rest.split()
        options = {}
        paths = []
        status = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                index += 2
                if keyword in WIRING:
                    status = keyword
                    paths.append([status])
                elif status and keyword in WIRING_PARTS:
                    paths[-1] += ["+", keyword]
                else:
                    status = None
                    values = []
                    while index < len(tokens) and tokens[index] != "+":
                        values.append(tokens[index])
                        index += 1
                    options[keyword] = " ".join(values)
                continue
            if status is None:
                raise ValueError(f"{path}: unparsed word '{token}' in net {self.name}")
            if token == "NEW":
                paths.append([status])
            else:
                paths[-1].append(token)
            index += 1
        routing = collections.Counter(" ".join(words) for words in paths)
        return routing, options.get("USE"), options.get("NONDEFAULTRULE")


def read_nets(text, path):
    count, body = section(text, "NETS", path)
    nets = {}
    for statement in statements(body, "NETS", count, path):
        match = NET.fullmatch(statement)
        if not match or (match.group(3) and not match.group(3).startswith("+")):
            raise ValueError(f"{path}: unparsed net '{statement[:80]}'")
        name = match.group(1)
        if name in nets:
            raise ValueError(f"{path}: net {name} given twice")
        nets[name] = Net(name, CONNECTION.findall(match.group(2)), match.group(3))
    return nets


def read_layout(path):
    text = read_text(path)
    return read_components(text, path), read_nets(text, path)


def report(name, failures, passed, failed):
    line("FAIL" if failures else "PASS", name, failed if failures else passed)
    for difference in failures[:SHOWN]:
        print(f"     {difference}")
    if len(failures) > SHOWN:
        print(f"     ... and {len(failures) - SHOWN} more")
    return bool(failures)


def clock_pins(nets, components, clock_nets):
    """(instance, pin) -> nets, for every CLK pin and every macro pin on a clock net."""
    pins = collections.defaultdict(set)
    for name, net in nets.items():
        for instance, pin in net.connections:
            if pin == "CLK" or (name in clock_nets and instance in components
                                and MACRO.match(components[instance][0])):
                pins[(instance, pin)].add(name)
    return pins


def describe(cell):
    if cell is None:
        return "missing"
    master, placement = cell
    return f"{master} {' '.join(str(value) for value in placement)}"


def main():
    parser = argparse.ArgumentParser(description="Compares the clock cells, clock nets and flop clock pins "
                                                 "of an ECO layout with its base")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    arguments = parser.parse_args()
    try:
        base_components, base_nets = read_layout(arguments.base_def)
        eco_components, eco_nets = read_layout(arguments.eco_def)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        line("FAIL", "eco_clock", str(error))
        return 1

    # clock nets: those marked as clock, and the clock ports' own nets
    clock_nets = {name for name, net in base_nets.items() if net.use == "CLOCK"}
    port_nets = {pin: name for name, net in base_nets.items() for instance, pin in net.connections
                 if instance == "PIN" and pin in CLOCK_PORTS}
    missing_ports = [port for port in CLOCK_PORTS if port not in port_nets]
    if not clock_nets:
        line("FAIL", "eco_clock", f"{arguments.base_def}: no net marked as clock")
        return 1
    if missing_ports:
        line("FAIL", "eco_clock", f"{arguments.base_def}: no net on clock port {' '.join(missing_ports)}")
        return 1
    clock_nets |= set(port_nets.values())

    # clock cells: whatever drives a clock net, every clock gate and every macro
    drivers = {(instance, pin) for name in clock_nets for instance, pin in base_nets[name].connections
               if instance != "PIN" and pin in OUTPUT_PINS}
    clock_cells = {instance for instance, _ in drivers}
    clock_cells |= {name for name, (master, _) in base_components.items() if GATE.match(master) or MACRO.match(master)}
    unknown = sorted(clock_cells - base_components.keys())
    if unknown:
        line("FAIL", "eco_clock", f"{arguments.base_def}: clock cells without a component: {' '.join(unknown[:SHOWN])}")
        return 1
    failed = 0

    # clock cells and macros in place
    macros = sum(1 for name in clock_cells if MACRO.match(base_components[name][0]))
    gates = sum(1 for name in clock_cells if GATE.match(base_components[name][0]))
    differences = [f"{name}: {describe(base_components[name])} -> {describe(eco_components.get(name))}"
                   for name in sorted(clock_cells) if eco_components.get(name) != base_components[name]]
    failed += report("eco_clock_cells", differences,
                     f"{len(clock_cells):,} clock cells as in the base: {len(clock_cells) - gates - macros:,} buffers "
                     f"and inverters, {gates} clock gates, {macros} macros",
                     f"clock cells missing or changed in master, location, orientation or status: "
                     f"{len(differences):,} of {len(clock_cells):,}")

    # clock nets: connections, routing, use and rule
    differences = []
    connections = paths = 0
    for name in sorted(clock_nets):
        base_net = base_nets[name]
        eco_net = eco_nets.get(name)
        if eco_net is None:
            differences.append(f"{name}: missing")
            continue
        base_pins = set(base_net.connections)
        eco_pins = set(eco_net.connections)
        connections += len(base_pins)
        if base_pins != eco_pins:
            lost = sorted(f"({instance} {pin})" for instance, pin in base_pins - eco_pins)
            gained = sorted(f"({instance} {pin})" for instance, pin in eco_pins - base_pins)
            differences.append(f"{name}: connections lost {' '.join(lost[:3]) or 'none'}, "
                               f"gained {' '.join(gained[:3]) or 'none'}")
        try:
            base_routing, base_use, base_rule = base_net.details(arguments.base_def)
            eco_routing, eco_use, eco_rule = eco_net.details(arguments.eco_def)
        except ValueError as error:
            differences.append(str(error))
            continue
        paths += sum(base_routing.values())
        if not base_routing:
            differences.append(f"{name}: no routing in the base")
        if base_routing != eco_routing:
            lost = sum((base_routing - eco_routing).values())
            gained = sum((eco_routing - base_routing).values())
            differences.append(f"{name}: routing differs, {lost} of {sum(base_routing.values())} paths lost, "
                               f"{gained} gained")
        if (base_use, base_rule) != (eco_use, eco_rule):
            differences.append(f"{name}: USE {base_use} NONDEFAULTRULE {base_rule} -> USE {eco_use} "
                               f"NONDEFAULTRULE {eco_rule}")
    failed += report("eco_clock_nets", differences,
                     f"{len(clock_nets):,} clock nets as in the base: {connections:,} connections, "
                     f"{paths:,} routing paths, use and rule",
                     f"differences in {len(clock_nets):,} clock nets: {len(differences):,}")

    # clock cell outputs on clock nets only
    buffers = {name for name in clock_cells if not MACRO.match(base_components[name][0])}
    outputs = {(instance, pin) for instance in buffers for pin in OUTPUT_PINS}
    differences = [f"{name}: ({instance} {pin})" for name, net in sorted(eco_nets.items()) if name not in clock_nets
                   for instance, pin in net.connections if (instance, pin) in outputs]
    failed += report("eco_clock_outputs", differences,
                     f"no other net on the outputs of {len(buffers):,} clock buffers, inverters and gates",
                     f"clock cell outputs on other nets: {len(differences):,}")

    # clock pins of flops, gates and macros on their nets, and no new flop
    base_pins = clock_pins(base_nets, base_components, clock_nets)
    eco_pins = clock_pins(eco_nets, eco_components, clock_nets)
    differences = [f"({instance} {pin}): {', '.join(sorted(nets))} -> "
                   f"{', '.join(sorted(eco_pins.get((instance, pin), []))) or 'no net'}"
                   for (instance, pin), nets in sorted(base_pins.items()) if eco_pins.get((instance, pin)) != nets]
    new_flops = {instance for instance, _ in eco_pins if instance not in base_components}
    new_flops |= {name for name, (master, _) in eco_components.items()
                  if SEQUENTIAL.match(master) and name not in base_components}
    differences += [f"{name}: new flop {eco_components[name][0] if name in eco_components else ''}"
                    for name in sorted(new_flops)]
    flops = len({instance for instance, _ in base_pins})
    failed += report("eco_clock_pins", differences,
                     f"{len(base_pins):,} clock pins of {flops:,} flops, gates and macros on their base nets, "
                     f"no new flop",
                     f"clock pins on another net or none: {len(differences) - len(new_flops):,} of "
                     f"{len(base_pins):,}, new flops: {len(new_flops):,}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
