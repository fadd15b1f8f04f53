#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

PATTERNS = 4096


def read_liberty(paths):
    """Cell name to (output pins with functions, input pins, sequential), from the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as source:
            text = source.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M))
            outputs, inputs = {}, []
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[match.group(1)] = (outputs, inputs, sequential)
    return cells


def parse_function(text):
    """A Liberty function as a nested tuple: ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), pin or 0/1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = alternation()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = int(token)
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unread function {text}")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = ("xor", value, conjunction())
        return value

    def alternation():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    result = alternation()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return result


def read_netlist(path):
    """Ports by direction, and instances as name to (cell, {pin: net})."""
    with open(path, encoding="utf-8") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError(f"{path}: assign statements are not read")
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    ports = {"input": [], "output": []}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "inout":
                raise ValueError(f"{path}: inout ports are not read")
            names = [name.strip() for name in declaration.group(5).split(",") if name.strip()]
            if kind in ports:
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = 1 if high >= low else -1
                        ports[kind] += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    else:
                        ports[kind].append(name)
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement:
                raise ValueError(f"{path}: unread statement {statement[:80]}")
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [normal(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin.group(1)] = normal(value)
        instances[normal(instance.group(2))] = (instance.group(1), pins)
    ports["instances"] = instances
    return module.group(1), ports


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, path, cells):
        self.top, parsed = read_netlist(path)
        self.inputs, self.outputs, self.instances = parsed["input"], parsed["output"], parsed["instances"]
        self.cells = cells
        self.driver = {}
        self.leaves = {port: ("port", port) for port in self.inputs}
        self.endpoints = {f"port:{port}": port for port in self.outputs}
        self.registers = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise ValueError(f"{path}: cell {cell} of {name} is in no library")
            outputs, inputs, sequential = cells[cell]
            box = sequential or any(function is None for function in outputs.values())
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver or net in self.leaves:
                        raise ValueError(f"{path}: net {net} has several drivers")
                    if box:
                        self.leaves[net] = ("cell", f"{name}/{pin}")
                    else:
                        self.driver[net] = (name, pin)
                elif box:
                    self.endpoints[f"{name}/{pin}"] = net
            if box:
                self.registers.add(name)
        self.functions = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.cells[cell][0][pin])
        return self.functions[key]

    def cone(self, net, seen=None):
        """Gates behind a net up to registers, macros and ports."""
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.leaves or current in seen or current in ("1'b0", "1'b1"):
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            seen.add(current)
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            stack += [pins[pin] for pin in self.cells[cell][1] if pin in pins]
        return seen


def canonical(design, net, memo):
    """A structural key of a net's cone: functions of the gates and the names of its leaves."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in design.leaves:
            memo[current] = design.leaves[current][1]
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = current
            stack.pop()
            continue
        if current not in design.driver:
            raise ValueError(f"net {current} has no driver")
        name, pin = design.driver[current]
        cell, pins = design.instances[name]
        inputs = [pins.get(input_pin) for input_pin in design.cells[cell][1]]
        missing = [value for value in inputs if value is not None and value not in memo]
        if missing:
            stack += missing
            continue
        stack.pop()
        memo[current] = hash((str(design.function(cell, pin)),
                              tuple((input_pin, memo[pins[input_pin]]) for input_pin in design.cells[cell][1]
                                    if input_pin in pins)))
    return memo[net]


def evaluate(expression, values, mask):
    if isinstance(expression, int):
        return mask if expression else 0
    if isinstance(expression, str):
        return values[expression]
    operator = expression[0]
    if operator == "not":
        return ~evaluate(expression[1], values, mask) & mask
    left, right = evaluate(expression[1], values, mask), evaluate(expression[2], values, mask)
    return left & right if operator == "and" else left | right if operator == "or" else left ^ right


def simulate(design, net, stimulus, memo, mask):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in design.leaves:
            memo[current] = stimulus(design.leaves[current][1])
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = mask if current == "1'b1" else 0
            stack.pop()
            continue
        name, pin = design.driver[current]
        cell, pins = design.instances[name]
        missing = [pins[input_pin] for input_pin in design.cells[cell][1] if input_pin in pins
                   and pins[input_pin] not in memo]
        if missing:
            stack += missing
            continue
        stack.pop()
        values = {input_pin: memo[pins[input_pin]] for input_pin in design.cells[cell][1] if input_pin in pins}
        memo[current] = evaluate(design.function(cell, pin), values, mask)
    return memo[net]


def compare(arguments):
    cells = read_liberty(arguments.lib)
    frozen = Design(arguments.frozen, cells)
    patched = Design(arguments.patched, cells)
    new = sorted(patched.registers - frozen.registers)
    removed = sorted(frozen.registers - patched.registers)
    if set(frozen.inputs) != set(patched.inputs) or set(frozen.outputs) != set(patched.outputs):
        raise ValueError("the ports differ")

    # the points that differ, as the equivalence check found them
    differs, unmatched = read_difference(arguments.difference, patched)
    if unmatched != {"candidate": set(new), "golden": set(removed)}:
        raise ValueError(f"the equivalence check found registers without partner ({describe(unmatched)}), "
                         f"where names give new: {', '.join(new) or 'none'}, removed: {', '.join(removed) or 'none'}")

    # the check's list against the structure and random patterns: an endpoint whose cone is structurally equal
    # can't differ, and one that patterns tell apart, or whose cone reads a new register, must be on the list
    frozen_memo, patched_memo = {}, {}
    shared = sorted(set(frozen.endpoints) & set(patched.endpoints))
    differing = [endpoint for endpoint in shared
                 if canonical(frozen, frozen.endpoints[endpoint], frozen_memo)
                 != canonical(patched, patched.endpoints[endpoint], patched_memo)]
    outside = sorted(differs - set(differing))
    if outside:
        raise ValueError(f"the equivalence check names {len(outside)} points whose cones are structurally equal "
                         f"or not shared: {', '.join(outside[:8])}")
    generator = random.Random(1)
    mask = (1 << PATTERNS) - 1
    words = {}

    def stimulus(leaf):
        if leaf not in words:
            words[leaf] = generator.getrandbits(PATTERNS)
        return words[leaf]

    missed = []
    frozen_values, patched_values = {}, {}
    for endpoint in differing:
        if endpoint in differs:
            continue
        patched_net = patched.endpoints[endpoint]
        patched_leaves = set()
        for net in patched.cone(patched_net) | {patched_net}:
            if net in patched.leaves:
                patched_leaves.add(patched.leaves[net][1])
            elif net in patched.driver:
                _, pins = patched.instances[patched.driver[net][0]]
                patched_leaves |= {patched.leaves[pin_net][1] for pin_net in pins.values() if pin_net in patched.leaves}
        if (any(leaf.split("/")[0] in new for leaf in patched_leaves)
                or simulate(frozen, frozen.endpoints[endpoint], stimulus, frozen_values, mask)
                != simulate(patched, patched.endpoints[endpoint], stimulus, patched_values, mask)):
            missed.append(endpoint)
    if missed:
        raise ValueError(f"the equivalence check missed {len(missed)} points that random patterns or a new register "
                         f"tell apart: {', '.join(missed[:8])}")
    changed = sorted(differs)

    registers = sorted({endpoint.split("/")[0] for endpoint in changed if not endpoint.startswith("port:")} | set(new))
    with open(arguments.report, "w", encoding="utf-8") as report:
        report.write(f"endpoints compared\t{len(shared)}\nstructurally different\t{len(differing)}\n"
                     f"equal by the equivalence check\t{len(differing) - len(changed)}\nchanged\t{len(changed)}\n")
        for endpoint in changed:
            report.write(f"changed\t{endpoint}\n")
        for register in new:
            report.write(f"new\t{register}\n")
        for register in removed:
            report.write(f"removed\t{register}\n")
    print(f"fix_cones: {len(shared)} endpoints, {len(differing)} structurally different, "
          f"{len(differing) - len(changed)} equal by the equivalence check, "
          f"{len(changed)} changed ({', '.join(changed) or 'none'}), new registers: {', '.join(new) or 'none'}, "
          f"removed: {', '.join(removed) or 'none'}")
    if removed:
        raise ValueError("registers removed: a metal-only fix leaves them in place, so the RTL change does not suit")
    if any(endpoint.startswith("port:") for endpoint in changed):
        print("fix_cones: note: outputs change only through the registers above", file=sys.stderr)
    if not registers:
        raise ValueError("nothing changed")
    with open(arguments.registers, "w", encoding="utf-8") as target:
        target.write("".join(f"{register}\n" for register in registers))
    return 0


def describe(unmatched):
    return "; ".join(f"{design}: {', '.join(sorted(names)) or 'none'}" for design, names in sorted(unmatched.items()))


def read_difference(path, patched):
    """The endpoints that the equivalence check finds different, and its registers without partner by netlist,
    from its list of points (a line each: verdict, differs, new, removed). An unread line is an error."""
    verdict, differs, unmatched = None, set(), {"candidate": set(), "golden": set()}
    # a macro pin is named INSTANCE.PIN, an output by its name, a register's data pin INSTANCE/D as here
    names = {}
    for endpoint in patched.endpoints:
        if endpoint.startswith("port:"):
            names[endpoint[len("port:"):]] = endpoint
        else:
            instance, pin = endpoint.rsplit("/", 1)
            names[f"{instance}.{pin}"] = endpoint
            names[endpoint] = endpoint
    with open(path, encoding="utf-8") as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("verdict", "differs", "new", "removed"):
                raise ValueError(f"{path}:{number}: unread line {line.strip()[:80]}")
            kind, name = fields
            if kind == "verdict":
                if verdict is not None or name not in ("equal", "different"):
                    raise ValueError(f"{path}:{number}: verdict {name}")
                verdict = name
            elif kind == "differs":
                if name not in names:
                    raise ValueError(f"{path}:{number}: {name} is no endpoint of the patched netlist")
                differs.add(names[name])
            else:
                unmatched["candidate" if kind == "new" else "golden"].add(name)
    if verdict is None:
        raise ValueError(f"{path}: no verdict")
    if (verdict == "equal") != (not differs and not unmatched["candidate"] and not unmatched["golden"]):
        raise ValueError(f"{path}: the verdict is {verdict}, with {len(differs)} points and "
                         f"{len(unmatched['candidate']) + len(unmatched['golden'])} registers named")
    return differs, unmatched


def verilog(expression, pins):
    if isinstance(expression, int):
        return f"1'b{expression}"
    if isinstance(expression, str):
        return pins[expression]
    if expression[0] == "not":
        return f"~({verilog(expression[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[expression[0]]
    return f"({verilog(expression[1], pins)} {operator} {verilog(expression[2], pins)})"


def extract(arguments):
    """The changed registers' input cones of the patched netlist as a module of their own, and the leaves."""
    cells = read_liberty(arguments.lib)
    patched = Design(arguments.patched, cells)
    frozen = Design(arguments.frozen, cells)
    registers = [line.strip() for line in open(arguments.registers, encoding="utf-8") if line.strip()]
    new = [register for register in registers if register not in frozen.registers]
    nets = set()
    targets = []
    for register in registers:
        cell, pins = patched.instances[register]
        outputs, inputs, sequential = cells[cell]
        if not sequential or cell.startswith("ICG"):
            raise ValueError(f"{register}: only flip-flops can take a new cone")
        for pin in inputs:
            if pin == "CLK":
                continue
            net = pins[pin]
            if net not in patched.leaves:
                patched.cone(net, nets)
            targets.append((register, pin, net))
    leaves = {}
    for net in nets | {target[2] for target in targets}:
        if net in patched.leaves:
            leaves[net] = patched.leaves[net]
        elif net in patched.driver:
            name, _ = patched.driver[net]
            _, pins = patched.instances[name]
            for input_net in pins.values():
                if input_net in patched.leaves:
                    leaves[input_net] = patched.leaves[input_net]

    # every leaf exists in the frozen layout, but for the outputs of the new registers
    for net, (kind, name) in sorted(leaves.items()):
        if kind == "port":
            continue
        instance, pin = name.split("/")
        if instance not in frozen.registers and instance not in new:
            raise ValueError(f"leaf {name} is not in the frozen netlist")

    ports = {net: f"leaf_{index}" for index, net in enumerate(sorted(leaves))}
    outputs = {(register, pin): f"target_{index}" for index, (register, pin, _) in enumerate(targets)}
    lines = [f"module fix_cone ({', '.join(list(ports.values()) + list(outputs.values()))});"]
    lines += [f"  input {port};" for port in ports.values()]
    lines += [f"  output {port};" for port in outputs.values()]

    def signal(net):
        if net in ports:
            return ports[net]
        if net in ("1'b0", "1'b1"):
            return net
        return "n_" + re.sub(r"\W", "_", net)

    for net in sorted(nets):
        lines.append(f"  wire {signal(net)};")
    for net in sorted(nets):
        name, pin = patched.driver[net]
        cell, pins = patched.instances[name]
        expression = verilog(patched.function(cell, pin), {pin_name: signal(pin_net) for pin_name, pin_net in pins.items()})
        lines.append(f"  assign {signal(net)} = {expression};")
    for (register, pin), port in outputs.items():
        net = next(target[2] for target in targets if target[:2] == (register, pin))
        lines.append(f"  assign {port} = {signal(net)};")
    lines.append("endmodule")
    with open(arguments.cone, "w", encoding="utf-8") as target:
        target.write("\n".join(lines) + "\n")
    with open(arguments.leaves, "w", encoding="utf-8") as target:
        for net, port in ports.items():
            kind, name = leaves[net]
            target.write(f"leaf\t{port}\t{kind}\t{name}\n")
        for (register, pin), port in outputs.items():
            clock = patched.instances[register][1].get("CLK")
            if clock not in patched.inputs:
                raise ValueError(f"{register} is clocked by {clock}, which is no clock port")
            target.write(f"target\t{port}\t{register}\t{pin}\t{'new' if register in new else 'changed'}\t{clock}\n")
    print(f"fix_cones: {len(nets)} gates behind {len(targets)} register inputs, {len(ports)} leaves")
    return 0


def library(arguments):
    """A Liberty file of the spare masters alone, for mapping the cones onto them."""
    wanted = set(arguments.masters)
    header, cells = None, []
    for path in arguments.lib:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as source:
            text = source.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
        if not starts:
            continue
        for index, match in enumerate(starts):
            if match.group(1) not in wanted:
                continue
            if header is None:
                header = text[:starts[0].start()]
            end = starts[index + 1].start() if index + 1 < len(starts) else text.rstrip().rstrip("}").rstrip().__len__()
            cells.append(text[match.start():end].rstrip() + "\n")
            wanted.discard(match.group(1))
    if wanted:
        raise ValueError(f"no Liberty for {', '.join(sorted(wanted))}")
    with open(arguments.output, "w", encoding="utf-8") as target:
        target.write(header + "".join(cells) + "}\n")
    print(f"fix_cones: {len(cells)} spare masters in {arguments.output}")
    return 0


def plan(arguments):
    """The mapped cones as gates, leaves and targets, one line each, for the ECO script."""
    with open(arguments.mapped, encoding="utf-8") as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    masters = set(arguments.masters)
    aliases = {}
    gates = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|wire|endmodule)\b", statement):
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            aliases[normal(assignment.group(1))] = normal(assignment.group(2))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unread statement in the mapped cone: {statement[:80]}")
        if instance.group(1) not in masters:
            raise ValueError(f"the mapped cone holds {instance.group(1)}, which is no spare master")
        pins = {pin: normal(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(3))}
        gates.append((instance.group(1), pins))

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise ValueError("the mapped cone needs a constant, which no spare gives")
        return net

    cells = read_liberty(arguments.lib)
    lines = []
    for index, (master, pins) in enumerate(gates):
        outputs = cells[master][0]
        inputs = " ".join(f"{pin} {resolve(net)}" for pin, net in sorted(pins.items()) if pin not in outputs)
        output = [pin for pin in pins if pin in outputs]
        if len(output) != 1:
            raise ValueError(f"{master}: {len(output)} outputs connected")
        lines.append(f"gate {index} {master} {{{inputs}}} {output[0]} {resolve(pins[output[0]])}")
    for line in open(arguments.leaves, encoding="utf-8"):
        fields = line.split()
        if fields[0] == "leaf":
            kind, name = fields[2], fields[3]
            where = f"cell {{{name.split('/')[0]}}} {name.split('/')[1]}" if kind == "cell" else f"port {name}"
            lines.append(f"leaf {fields[1]} {where}")
        else:
            lines.append(f"target {resolve(fields[1])} {{{fields[2]}}} {fields[3]} {fields[4]} {fields[5]}")
    with open(arguments.plan, "w", encoding="utf-8") as target:
        target.write("\n".join(lines) + "\n")
    counts = {}
    for master, _ in gates:
        counts[master] = counts.get(master, 0) + 1
    print(f"fix_cones: {len(gates)} spare gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="registers that are new or whose next state differs")
    compare_parser.add_argument("frozen")
    compare_parser.add_argument("patched")
    compare_parser.add_argument("report")
    compare_parser.add_argument("registers")
    compare_parser.add_argument("--lib", nargs="+", required=True)
    compare_parser.add_argument("--difference", required=True, help="the equivalence check's list of differing points")
    extract_parser = commands.add_parser("extract", help="the changed registers' cones as a module")
    extract_parser.add_argument("frozen")
    extract_parser.add_argument("patched")
    extract_parser.add_argument("registers")
    extract_parser.add_argument("cone")
    extract_parser.add_argument("leaves")
    extract_parser.add_argument("--lib", nargs="+", required=True)
    library_parser = commands.add_parser("library", help="Liberty of the spare masters alone")
    library_parser.add_argument("output")
    library_parser.add_argument("--lib", nargs="+", required=True)
    library_parser.add_argument("--masters", nargs="+", required=True)
    plan_parser = commands.add_parser("plan", help="the mapped cones for the ECO script")
    plan_parser.add_argument("mapped")
    plan_parser.add_argument("leaves")
    plan_parser.add_argument("plan")
    plan_parser.add_argument("--lib", nargs="+", required=True)
    plan_parser.add_argument("--masters", nargs="+", required=True)
    arguments = parser.parse_args()
    commands = {"compare": compare, "extract": extract, "library": library, "plan": plan}
    try:
        return commands[arguments.command](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"fix_cones: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
