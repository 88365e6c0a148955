#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Standard-cell power by category, unit and group
# ----------------------------------------------------------------------

import argparse
import bisect
import csv
import itertools
import json
import re
import sys
from collections import defaultdict

WINDOWS = ("load", "idle")


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------

def read_liberty(paths):
    directions = {}
    gates = set()
    group_pattern = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for path in paths:
        stack = []
        depth = 0
        cell = None
        with open(path) as lines:
            for line in lines:
                match = group_pattern.match(line)
                if match:
                    kind, name = match.groups()
                    name = re.sub(r"\[.*\]$", "", name.strip())
                    if kind == "cell":
                        cell = name
                        directions[cell] = {}
                    stack.append((depth, kind, name))
                elif cell and stack and stack[-1][1] in ("pin", "bus"):
                    found = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if found:
                        directions[cell][stack[-1][2]] = found.group(1)
                if cell and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                    gates.add(cell)
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][0]:
                    stack.pop()
    if not directions:
        raise BreakdownError("no cell found in the Liberty files")
    return directions, gates


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]|\S")


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens_of(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else None

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.append(expression())
                    token = take()
                    if token == "}":
                        return ("concat", bits)
                    if token != ",":
                        raise BreakdownError(f"{path}: unexpected {token} in a concatenation")
            if "'" in token:
                return ("constant", token)
            if peek() == "[":
                take()
                index = int(take())
                if take() != "]":
                    raise BreakdownError(f"{path}: part select on {token} is not read")
                return ("bit", token, index)
            return ("name", token)

        module = None
        while position < len(stream):
            token = take()
            if token == "module":
                module = Module(take())
                modules[module.name] = module
                while take() != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bounds = (high, low)
                while True:
                    name = take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.ports.append(name)
                        module.directions[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                raise BreakdownError(f"{path}: assign statements are not read")
            elif module is not None:
                reference, name = token, take()
                if take() != "(":
                    raise BreakdownError(f"{path}: unparsed statement at {reference} {name}")
                connections = {}
                while peek() != ")":
                    if take() != ".":
                        raise BreakdownError(f"{path}: positional connection in {name}")
                    pin = take()
                    take()
                    connections[pin] = expression() if peek() != ")" else None
                    take()
                    if peek() == ",":
                        take()
                take()
                if take() != ";":
                    raise BreakdownError(f"{path}: missing ; after {name}")
                module.instances.append((reference, name, connections))
    return modules


def expand(expression, module):
    """Net names of an expression, most significant bit first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(part, module)]
    if kind == "constant":
        width = int(expression[1].split("'")[0])
        return [None] * width
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Design:
    """The level flattened: leaf cells with their pins' nets, and the nets'
    drivers and loads. Names inside a hardened block carry its instance
    path and a slash, as the timer writes them, and a net that crosses a
    block's port keeps its name outside the block."""

    def __init__(self, modules, top, directions):
        self.cells = {}
        self.top_ports = {}
        self.flatten(modules, modules[top], "", {})
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, cell in list(self.cells.items()):
            pin_directions = directions.get(cell["reference"])
            if pin_directions is None and not cell["pins"]:
                del self.cells[name]
                continue
            if pin_directions is None:
                raise BreakdownError(f"no Liberty cell {cell['reference']} for {name}")
            for pin, net in cell["pins"].items():
                direction = pin_directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise BreakdownError(f"no direction for pin {pin} of {cell['reference']}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.top_ports.items():
            if direction == "input":
                self.drivers[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def flatten(self, modules, module, prefix, port_nets):
        def net_of(local):
            return port_nets.get(local, prefix + local)

        if not prefix:
            for port in module.ports:
                for bit in expand(("name", port), module):
                    self.top_ports[bit] = (module.directions[port], bit)
        for reference, name, connections in module.instances:
            if reference in modules:
                child = modules[reference]
                child_nets = {}
                for port, expression in connections.items():
                    outer = expand(expression, module)
                    inner = expand(("name", port), child)
                    if len(outer) != len(inner):
                        raise BreakdownError(f"{name}.{port}: {len(outer)} bits for {len(inner)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        if outer_bit is not None:
                            child_nets[inner_bit] = net_of(outer_bit)
                self.flatten(modules, child, f"{prefix}{name}/", child_nets)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = expand(expression, module)
                if len(bits) == 1:
                    if bits[0] is not None:
                        pins[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        if bit is not None:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net_of(bit)
            self.cells[prefix + name] = {"reference": reference, "pins": pins}


# ----------------------------------------------------------------------
# Units and register groups
# ----------------------------------------------------------------------

def domain_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def local_of(name):
    return name.rsplit("/", 1)[-1]


def register_vector(name):
    """RTL register vector of a flop: the name without the synthesis
    suffix and the bit index."""
    local = re.sub(r"\$_.*$", "", local_of(name))
    return re.sub(r"\[\d+\]$", "", local)


def engine_unit(local):
    for pattern in (r"^u_config\.g_comparator\[\d+\]", r"^g_comparator\[\d+\]"):
        match = re.match(pattern, local)
        if match:
            return match.group(0)
    if local.startswith(("u_config.g_level", "u_config.last_level")):
        return "u_config.g_level"
    if local.startswith("spare_"):
        return "spares"
    if "." in local:
        return local.split(".")[0]
    return "pin registers"


def top_unit(local):
    if local.startswith("spare_"):
        return "spares"
    if local.startswith("u_") and "." in local:
        return local.split(".")[0]
    return "top registers"


def unit_of(name, level):
    """Unit of a register or macro as (unit of the level, unit inside a
    hardened block). At the top every cell of a hardened block counts to
    its instance, and the second part names its unit in the block."""
    domain = domain_of(name)
    local = local_of(name)
    if level == "tse_engine":
        return (engine_unit(local), None)
    if domain:
        return (domain.split("/")[0], engine_unit(local))
    return (top_unit(local), None)


def first_level(name, level):
    """RTL instance below the level, or below the hardened block, that a
    register or macro lies in, with loop indices merged."""
    outer, inner = unit_of(name, level)
    unit = re.sub(r"\[\d+\]", "[*]", (inner or outer).split(".")[0])
    return f"u_engine*/{unit}" if inner else unit


def shared_unit(name, level, label):
    domain = domain_of(name)
    if level == "tse_top" and domain:
        return (domain.split("/")[0], label)
    return (label, None)


# ----------------------------------------------------------------------
# Value change dumps
# ----------------------------------------------------------------------

class Dump:
    """Rising edges of clk and the changes of chosen nets in one window."""

    def __init__(self, path, scope, wanted):
        self.path = path
        self.changes = {}
        self.initial = {}
        self.edges = []
        self.value_memo = {}
        identifiers = defaultdict(list)
        clock_identifier = None
        clock_value = None
        scope_path = []
        target = scope.split("/")
        time = None
        initial = False
        with open(path) as lines:
            for line in lines:
                if line.startswith("$scope"):
                    scope_path.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope_path.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    if scope_path[:len(target)] != target:
                        continue
                    width, identifier, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                    prefix = "".join(part + "/" for part in scope_path[len(target):])
                    if width == 1:
                        bits = [(prefix + name, None)]
                    else:
                        bounds = re.match(r"\[(\d+):(\d+)\]", fields[5])
                        if not bounds:
                            raise BreakdownError(f"{path}: no range for {name}")
                        high, low = int(bounds.group(1)), int(bounds.group(2))
                        step = -1 if high >= low else 1
                        bits = [(f"{prefix}{name}[{index}]", position)
                                for position, index in enumerate(range(high, low + step, step))]
                    for full, position in bits:
                        if full == "clk":
                            clock_identifier = identifier
                        if full in wanted:
                            identifiers[identifier].append((full, position, width))
                elif line.startswith("#"):
                    time = int(line[1:])
                elif line.startswith("$dumpvars"):
                    initial = True
                elif line.startswith("$end"):
                    initial = False
                elif line.strip() and not line.startswith("$"):
                    if line[0] in "bB":
                        value, identifier = line[1:].split()
                    else:
                        value, identifier = line[0], line[1:].strip()
                    if identifier == clock_identifier:
                        if value == "1" and clock_value == "0" and not initial:
                            self.edges.append(time)
                        clock_value = value
                    for full, position, width in identifiers.get(identifier, ()):
                        if position is None:
                            bit = value
                        else:
                            bit = value.rjust(width, value[0] if value[0] in "xzXZ" else "0")[position]
                        if initial or full not in self.initial:
                            self.initial[full] = bit
                            self.changes[full] = []
                        else:
                            changes = self.changes[full]
                            if bit != (changes[-1][1] if changes else self.initial[full]):
                                changes.append((time, bit))
        if clock_identifier is None:
            raise BreakdownError(f"{path}: no clk under {scope}")
        if len(self.edges) < 2:
            raise BreakdownError(f"{path}: no clock activity, {len(self.edges)} rising edges of clk")
        missing = wanted - set(self.initial)
        if missing:
            raise BreakdownError(f"{path}: {len(missing)} nets not in the dump, as {sorted(missing)[:3]}")

    @property
    def cycles(self):
        return len(self.edges)

    def change_cycles(self, net):
        """Cycles in which the net changes, from one clock edge up to the
        next. A change at the time of an edge is that edge's result."""
        found = set()
        for time, _ in self.changes[net]:
            index = bisect.bisect_right(self.edges, time) - 1
            if index >= 0:
                found.add(index)
        return found

    def value_cycles(self, net, level):
        """Cycles whose edge finds the net at the level, as it was before
        the edge."""
        key = (net, level)
        if key not in self.value_memo:
            changes = self.changes[net]
            times = [time for time, _ in changes]
            found = set()
            for index, edge in enumerate(self.edges):
                before = bisect.bisect_left(times, edge) - 1
                if (changes[before][1] if before >= 0 else self.initial[net]) == level:
                    found.add(index)
            self.value_memo[key] = frozenset(found)
        return self.value_memo[key]


# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")


def clock_category(name, reference, gates):
    local = local_of(name)
    if reference in gates:
        return "gates"
    if re.search(r"__(clkdlybuf|dlygate|dlymetal)", reference) or re.search(r"_delay\d*$", local):
        return "delay cells"
    if local.startswith("clock_"):
        return "trunk"
    return "trees"


class Structure:
    def __init__(self, design, kinds, level, gates):
        self.design = design
        self.kinds = kinds
        self.level = level
        self.gates = gates
        self.sink_memo = {}
        self.cone_memo = {}
        self.back_memo = {}

    def output_net(self, name):
        cell = self.design.cells[name]
        return [net for pin, net in cell["pins"].items() if self.design.drivers.get(net) == (name, pin)]

    # Sinks of a clock cell by unit: register clock pins and macro pins
    def sinks(self, name):
        if name in self.sink_memo:
            return self.sink_memo[name]
        self.sink_memo[name] = {}
        found = defaultdict(int)
        for net in self.output_net(name):
            for load, pin in self.design.loads.get(net, ()):
                kind = self.kinds.get(load)
                if kind == "clock":
                    for key, count in self.sinks(load).items():
                        found[key] += count
                elif kind in ("register", "macro"):
                    found[load] += 1
        self.sink_memo[name] = dict(found)
        return self.sink_memo[name]

    # Units that a logic cell's fan-out cone reaches in its own domain
    def cone(self, name):
        if name in self.cone_memo:
            return self.cone_memo[name]
        self.cone_memo[name] = frozenset()
        domain = domain_of(name)
        found = set()
        for net in self.output_net(name):
            for load, pin in self.design.loads.get(net, ()):
                if load == "":
                    found.add(("port", None))
                    continue
                if domain_of(load) != domain:
                    found.add(("boundary", None))
                    continue
                kind = self.kinds.get(load)
                if kind in ("register", "macro"):
                    found.add(("unit", unit_of(load, self.level)))
                elif kind == "clock":
                    for sink in self.sinks(load):
                        found.add(("unit", unit_of(sink, self.level)))
                else:
                    found |= self.cone(load)
        self.cone_memo[name] = frozenset(found)
        return self.cone_memo[name]

    # Units whose registers or macros start a logic cell's fan-in cone
    def fan_in(self, name):
        if name in self.back_memo:
            return self.back_memo[name]
        self.back_memo[name] = frozenset()
        domain = domain_of(name)
        cell = self.design.cells[name]
        found = set()
        for pin, net in cell["pins"].items():
            driver = self.design.drivers.get(net)
            if driver is None or driver == (name, pin):
                continue
            source = driver[0]
            if source == "" or domain_of(source) != domain:
                continue
            kind = self.kinds.get(source)
            if kind in ("register", "macro"):
                found.add(unit_of(source, self.level))
            elif kind == "logic":
                found |= self.fan_in(source)
        self.back_memo[name] = frozenset(found)
        return self.back_memo[name]

    def logic_units(self, name):
        units = {unit for kind, unit in self.cone(name) if kind == "unit"}
        if not units:
            units = set(self.fan_in(name))
        if not units:
            units = {shared_unit(name, self.level, "ports and ties")}
        return units

    # Clock gate above a register, with its enable net
    def gate_above(self, name):
        net = self.design.cells[name]["pins"].get("CLK")
        while net is not None:
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] == "":
                return None
            reference = self.design.cells[driver[0]]["reference"]
            pins = self.design.cells[driver[0]]["pins"]
            if reference in self.gates:
                return pins.get("GATE")
            if self.kinds.get(driver[0]) != "clock":
                return None
            net = pins.get("A")

    def reaches(self, net, target, domain, depth=8):
        """Whether the net's fan-in cone within some cells holds target."""
        frontier = {net}
        seen = set(frontier)
        for _ in range(depth):
            if target in frontier:
                return True
            following = set()
            for current in frontier:
                source = self.design.drivers.get(current)
                if not source or not source[0] or self.kinds.get(source[0]) != "logic" \
                        or domain_of(source[0]) != domain:
                    continue
                for pin, other in self.design.cells[source[0]]["pins"].items():
                    if pin != source[1] and other not in seen:
                        following.add(other)
            seen |= following
            frontier = following
        return target in frontier

    def hold_enable(self, name):
        """Load enable of a flop from its data path: a DE pin, or a cell
        that passes Q back to D while one input holds it. Returns (net,
        active level), "plain" for a flop loaded in every clocked cycle, or
        None where the structure does not show it."""
        pins = self.design.cells[name]["pins"]
        if "DE" in pins:
            return (pins["DE"], "1")
        q_net = pins.get("Q")
        domain = domain_of(name)
        driver = self.design.drivers.get(pins.get("D"))
        for _ in range(4):
            if driver is None or driver[0] == "" or self.kinds.get(driver[0]) != "logic":
                return "plain"
            if not BUFFERS.search(self.design.cells[driver[0]]["reference"]):
                break
            driver = self.design.drivers.get(self.design.cells[driver[0]]["pins"].get("A"))
        reference = self.design.cells[driver[0]]["reference"]
        inputs = {pin: net for pin, net in self.design.cells[driver[0]]["pins"].items() if pin != driver[1]}

        def carries_q(net):
            if net == q_net:
                return True
            source = self.design.drivers.get(net)
            if source and source[0] and BUFFERS.search(self.design.cells[source[0]]["reference"]):
                return self.design.cells[source[0]]["pins"].get("A") == q_net
            return False

        # Candidates as (hold net, level at which the flop is written,
        # inputs of the D cell through which Q passes)
        found = None
        if re.search(r"__mux2_\d+$", reference):
            for data, level in (("A0", "1"), ("A1", "0")):
                if carries_q(inputs.get(data)):
                    found = (inputs["S"], level, {data})

        # An AND-OR cell (a22o, a32o and the like) holds Q through a
        # product term of two inputs while the term's other input is high.
        # A single-input term would set the flop on its own.
        elif re.search(r"__a\d+o_\d+$", reference):
            terms = defaultdict(list)
            for pin, net in inputs.items():
                terms[pin[0]].append(pin)
            for term in terms.values():
                if len(term) == 2 and all(len(other) >= 2 for other in terms.values()):
                    for first, second in (term, term[::-1]):
                        if carries_q(inputs[second]):
                            found = (inputs[first], "0", {second})

        # The OR-NAND form, Y = (A1_N & A2_N) | !(B1 | B2), holds Q on one
        # A_N input while the other is high.
        elif re.search(r"__o2bb2ai_\d+$", reference):
            for first, second in (("A1_N", "A2_N"), ("A2_N", "A1_N")):
                if carries_q(inputs.get(first)):
                    found = (inputs[second], "0", {first})

        # Q through a NAND or AND of two inputs into the D cell, whose
        # other input drives the D cell too (o21ai(data, h, nand(Q, h)) and
        # the like), is held while that input is high.
        if found is None:
            for pin, net in inputs.items():
                source = self.design.drivers.get(net)
                if not source or not source[0] \
                        or not re.search(r"__n?and2_\d+$", self.design.cells[source[0]]["reference"]):
                    continue
                gate_inputs = [other for other_pin, other in self.design.cells[source[0]]["pins"].items()
                               if other_pin != source[1]]
                if q_net in gate_inputs:
                    other = gate_inputs[1 - gate_inputs.index(q_net)]
                    if other in inputs.values():
                        found = (other, "0", {pin})

        # Every other input of the D cell must be free of Q, or the cell
        # can change the flop while the hold net is high (a counter's XOR).
        if found is not None:
            hold, level, through = found
            if any(self.reaches(net, q_net, domain) for pin, net in inputs.items() if pin not in through):
                return None
            return (hold, level)
        if any(self.reaches(net, q_net, domain) for net in inputs.values()):
            return None
        return "plain"


# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

def read_power(path):
    """Instance power of report_power, which escapes the brackets of a
    name as the timer's commands want them."""
    with open(path) as source:
        entries = json.load(source)
    return {re.sub(r"\\([\[\]])", r"\1", entry["name"]): entry for entry in entries}


def read_groups(path):
    groups = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = [float(value) for value in fields[1:5]]
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            raise BreakdownError(f"{path}: no {name} line")
    return groups


def check_sum(label, value, expected, tolerance=1e-3):
    if abs(value - expected) > tolerance * max(abs(expected), 1e-9) + 1e-12:
        raise BreakdownError(f"{label}: {value * 1e3:.6f} mW by instance against {expected * 1e3:.6f} mW in the group")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(header, rows, widths=None):
    widths = widths or [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by category, unit and register group")
    parser.add_argument("--level", required=True)
    parser.add_argument("--data", required=True, help="folder of the timer's files, where the report goes")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--idle-vcd", required=True)
    parser.add_argument("--load-vcd", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--top-groups", type=int, default=20)
    arguments = parser.parse_args()
    level = arguments.level
    data = arguments.data
    sys.setrecursionlimit(200000)

    # Cells as the timer classed them
    kinds = {}
    references = {}
    period_ns = None
    with open(f"{data}/cells.tsv") as lines:
        for line in lines:
            if line.startswith("#"):
                found = re.search(r"clk_period_ns (\S+)", line)
                if found:
                    period_ns = float(found.group(1))
                continue
            name, reference, kind, _ = line.rstrip("\n").split("\t")
            kinds[name] = kind
            references[name] = reference
    if not kinds or period_ns is None:
        raise BreakdownError(f"{data}/cells.tsv holds no cells or no period")

    directions, gates = read_liberty(arguments.liberty)
    design = Design(read_netlists(arguments.netlist), level, directions)
    missing = set(kinds) - set(design.cells)
    if missing:
        raise BreakdownError(f"{len(missing)} timed cells not in the netlists, as {sorted(missing)[:3]}")
    structure = Structure(design, kinds, level, gates)

    registers = sorted(name for name, kind in kinds.items() if kind == "register")
    clocks = sorted(name for name, kind in kinds.items() if kind == "clock")
    logic = sorted(name for name, kind in kinds.items() if kind == "logic")
    macros = sorted(name for name, kind in kinds.items() if kind == "macro")

    # Clock cells below the trunk are shared out over the clock pins that
    # they reach in their own block. The trunk, and a cell whose pins all
    # lie in a hardened block below it, stay whole.
    clock_info = {}
    for name in clocks:
        category = clock_category(name, references[name], gates)
        cell_level = "engine" if (level == "tse_engine" or domain_of(name)) else "top"
        own = {sink: count for sink, count in structure.sinks(name).items() if domain_of(sink) == domain_of(name)}
        if category == "trunk" or not own:
            own = None
        clock_info[name] = (f"clock {category} ({cell_level})", own)

    logic_units = {name: sorted(structure.logic_units(name), key=str) for name in logic}
    split_cells = sum(1 for units in logic_units.values() if len(units) > 1)

    # Register groups, by RTL vector and by declaration with the indices
    # of generate loops merged, their load enables and the nets to read
    # from the dumps
    groupings = {"vectors": defaultdict(list), "declarations": defaultdict(list)}
    for name in registers:
        key = register_vector(name)
        if level == "tse_top" and domain_of(name):
            key = "u_engine*/" + key
        groupings["vectors"][key].append(name)
        key = re.sub(r"\[\d+\]", "[*]", re.sub(r"^spare_\d+_flop_\d+$", "spare_*_flop_*", key))
        groupings["declarations"][key].append(name)
    enables = {}
    gate_nets = {}
    wanted = set()
    for name in registers:
        hold = structure.hold_enable(name)
        gate = structure.gate_above(name)
        gate_nets[name] = gate
        if hold is None:
            enables[name] = None
        else:
            enables[name] = ([(gate, "1")] if gate else []) + ([] if hold == "plain" else [hold])
            wanted |= {net for net, _ in enables[name]}
        pins = design.cells[name]["pins"]
        if "Q" not in pins:
            raise BreakdownError(f"register {name} has no Q")
        wanted.add(pins["Q"])
    derived = sum(1 for terms in enables.values() if terms is not None)

    results = {}
    for window in WINDOWS:
        power = read_power(f"{data}/power_{window}.json")
        clock_pins = read_power(f"{data}/clock_pins_{window}.json")
        totals = read_groups(f"{data}/groups_{window}.txt")
        clocked = {}
        with open(f"{data}/activity_{window}.tsv") as lines:
            for line in lines:
                if not line.startswith("#"):
                    pin, density, _ = line.split("\t")
                    clocked[pin.rsplit("/", 1)[0]] = float(density) * period_ns * 1e-9 / 2.0

        missing = (set(kinds) - set(power)) | (set(registers) - set(clock_pins)) | (set(registers) - set(clocked))
        if missing:
            raise BreakdownError(f"{window}: {len(missing)} cells without power or activity, as {sorted(missing)[:3]}")
        for group, members in (("Total", kinds), ("Clock", clocks), ("Sequential", registers),
                               ("Combinational", logic), ("Macro", macros)):
            check_sum(f"{window} {group}", sum(power[name]["total"] for name in members), totals[group][3])

        categories = defaultdict(float)
        by_unit = defaultdict(lambda: defaultdict(float))
        block_units = defaultdict(lambda: defaultdict(float))
        register_tree = defaultdict(float)
        sole = defaultdict(float)

        def add(unit, category, value):
            categories[category] += value
            by_unit[unit[0]][category] += value
            if unit[1]:
                block_units[unit[1]][category] += value

        for name in clocks:
            category, own = clock_info[name]
            value = power[name]["total"]
            if own is None:
                add(shared_unit(name, level, "clock trunk" if level == "tse_top" and not domain_of(name)
                                else "clock root"), category, value)
                continue
            count = sum(own.values())
            for sink, number in own.items():
                add(unit_of(sink, level), category, value * number / count)
                if kinds[sink] == "register":
                    register_tree[sink] += value * number / count
            served = {first_level(sink, level) for sink in own}
            sole[served.pop() if len(served) == 1 else "several units"] += value
        for name in registers:
            pins_power = clock_pins[name]["internal"]
            add(unit_of(name, level), "flop clock pins", pins_power)
            add(unit_of(name, level), "flop data", power[name]["total"] - pins_power)
        for name in logic:
            for unit in logic_units[name]:
                add(unit, "combinational", power[name]["total"] / len(logic_units[name]))
        cells_power = totals["Total"][3] - totals["Macro"][3] - totals.get("Pad", [0.0] * 4)[3]
        check_sum(f"{window} categories", sum(categories.values()), cells_power)

        # Clocked-but-idle power of a group: its clock pins and its share of
        # the trees, gates and delay cells, in the clocked cycles in which
        # it is not written. Where a bit has no load enable of its own, found
        # or not, the cycles in which the group does not change count. A bit
        # that changes while its enable as found is off shows that the
        # enable was misread.
        dump = Dump(arguments.load_vcd if window == "load" else arguments.idle_vcd, arguments.scope, wanted)
        every_cycle = frozenset(range(dump.cycles))
        changes = {}
        written = {}
        for name in registers:
            changes[name] = dump.change_cycles(design.cells[name]["pins"]["Q"])
            if enables[name] is None:
                continue
            cycles = every_cycle if clocked[name] > 0 else frozenset()
            for net, active in enables[name]:
                cycles = cycles & dump.value_cycles(net, active)
            if changes[name] - cycles:
                raise BreakdownError(f"{window}: {name} changes in {len(changes[name] - cycles)} cycles "
                                     f"in which its enable as found is off")
            written[name] = cycles

        group_rows = {}
        for grouping, groups in groupings.items():
            group_rows[grouping] = []
            for key, members in groups.items():
                found = [name for name in members if name in written]
                share_clocked = sum(clocked[name] for name in members) / len(members)
                share_changed = len(set().union(*(changes[name] for name in members))) / dump.cycles
                share_written = len(set().union(*(written[name] for name in found))) / dump.cycles if found else None
                gated = all(enables[name] and any(net != gate_nets.get(name) for net, _ in enables[name])
                            for name in members)
                used = share_written if gated else share_changed
                clock_power = sum(clock_pins[name]["internal"] + register_tree[name] for name in members)
                idle_share = max(0.0, 1.0 - used / share_clocked) if share_clocked > 0 else 0.0
                outer, inner = unit_of(members[0], level)
                group_rows[grouping].append({
                    "group": key, "unit": inner or outer, "bits": len(members), "enable_bits": len(found),
                    "clocked": share_clocked, "written": share_written, "changed": share_changed,
                    "clock_power": clock_power, "idle_clock_power": clock_power * idle_share,
                })
        results[window] = {
            "categories": dict(categories), "units": {unit: dict(values) for unit, values in by_unit.items()},
            "block_units": {unit: dict(values) for unit, values in block_units.items()},
            "cells": cells_power, "macro": totals["Macro"][3], "groups": group_rows, "cycles": dump.cycles,
            "sole": dict(sole),
        }

    notes = [f"logic cells shared between units: {split_cells} of {len(logic)}",
             f"registers with a load enable found or loaded every clocked cycle: {derived} of {len(registers)}"]
    write_report(arguments, level, data, results, notes, period_ns)


CATEGORY_ORDER = [
    "clock trunk (top)", "clock trees (top)", "clock gates (top)", "clock delay cells (top)",
    "clock trunk (engine)", "clock trees (engine)", "clock gates (engine)", "clock delay cells (engine)",
    "flop clock pins", "flop data", "combinational",
]


def written_text(row):
    """Share of cycles written, marked where only some bits have a load
    enable that the structure shows."""
    if row["written"] is None:
        return "-"
    text = f"{row['written']:.4f}"
    return text if row["enable_bits"] == row["bits"] else f"{text} ({row['enable_bits']}/{row['bits']})"


def write_report(arguments, level, data, results, notes, period_ns):
    load, idle = results["load"], results["idle"]
    lines = [f"# {level} standard-cell power at tt_025C_1v80 by category, unit and register group",
             f"# run {arguments.run or 'unnamed'}, clk {period_ns:g} ns, load window {load['cycles']} cycles, "
             f"idle window {idle['cycles']} cycles",
             "# written by tests/power_breakdown/power_breakdown.py (make power-breakdown)", ""]

    # Categories
    names = [name for name in CATEGORY_ORDER if name in load["categories"] or name in idle["categories"]]
    rows = []
    for name in names + ["clock network", "standard cells"]:
        values = []
        for window in (load, idle):
            if name == "clock network":
                value = sum(part for key, part in window["categories"].items() if key.startswith("clock"))
            elif name == "standard cells":
                value = window["cells"]
            else:
                value = window["categories"].get(name, 0.0)
            values += [mw(value), f"{100 * value / window['cells']:.1f}%"]
        rows.append([name] + values)
    rows.append(["macros, left out", mw(load["macro"]), "", mw(idle["macro"]), ""])
    lines.append("## categories in mW")
    lines += table(["category", "load", "share", "idle", "share"], rows)
    lines.append(f"idle_over_load {100 * idle['cells'] / load['cells']:.2f}%")
    lines.append("")

    # Units
    columns = ["flop clock pins", "flop data", "combinational"]
    for key, title in (("units", "units"), ("block_units", "engine units, four engines together")):
        units = sorted(set(load[key]) | set(idle[key]), key=lambda unit: -sum(load[key].get(unit, {}).values()))
        if not units:
            continue
        for window, window_name in ((load, "load"), (idle, "idle")):
            rows = []
            for unit in units:
                values = window[key].get(unit, {})
                clock = sum(value for name, value in values.items() if name.startswith("clock"))
                rows.append([unit, mw(clock)] + [mw(values.get(name, 0.0)) for name in columns]
                            + [mw(sum(values.values()))])
            lines.append(f"## {title}, {window_name} window, mW")
            lines += table(["unit", "clock", "clock_pins", "flop_data", "logic", "total"], rows)
            lines.append("")

    # Clock cells below the trunk that clock one unit alone: what a gate in
    # front of that unit would stop at least, beside its flops' clock pins
    units = sorted(set(load["sole"]) | set(idle["sole"]), key=lambda unit: -load["sole"].get(unit, 0.0))
    lines.append("## clock cells below the trunk by the one unit they clock, mW")
    lines += table(["unit", "load", "idle"],
                   [[unit, mw(load["sole"].get(unit, 0.0)), mw(idle["sole"].get(unit, 0.0))] for unit in units])
    lines.append("")

    # Register groups
    for (window, window_name), grouping in itertools.product(((load, "load"), (idle, "idle")),
                                                             ("vectors", "declarations")):
        rows = sorted(window["groups"][grouping],
                      key=lambda row: (-row["idle_clock_power"], -row["clock_power"], row["group"]))
        shown = [row for row in rows if row["clock_power"] > 1e-6][:arguments.top_groups]
        title = "register vectors" if grouping == "vectors" else "register declarations (loop indices merged)"
        lines.append(f"## {title} by clocked-but-idle power, {window_name} window (shares of the window's cycles)")
        lines += table(["group", "bits", "clocked", "written", "changed", "clock_mw", "idle_clock_mw"],
                       [[row["group"], row["bits"], f"{row['clocked']:.3f}", written_text(row),
                         f"{row['changed']:.4f}", mw(row["clock_power"]), mw(row["idle_clock_power"])]
                        for row in shown])
        lines.append("")
        with open(f"{data}/{grouping}_{window_name}.csv", "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["group", "unit", "bits", "enable_bits", "clocked", "written", "changed", "clock_mw",
                             "idle_clock_mw"])
            for row in rows:
                writer.writerow([row["group"], row["unit"], row["bits"], row["enable_bits"], f"{row['clocked']:.4f}",
                                 "" if row["written"] is None else f"{row['written']:.5f}",
                                 f"{row['changed']:.5f}", f"{row['clock_power'] * 1e3:.6f}",
                                 f"{row['idle_clock_power'] * 1e3:.6f}"])

    lines += notes
    with open(f"{data}/breakdown.rpt", "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
