# ----------------------------------------------------------------------
# reach.py              Spare cluster reach from the slow Liberty
# ----------------------------------------------------------------------

import argparse
import bisect
import collections
import math
import os
import re
import sys

CORNER = "ss_100C_1v60"
PREFIX = "sky130_fd_sc_hd__"

# Period less setup uncertainty, late derate and slew limit of the
# constraints. The period is the build's main period, which make exports.
PERIOD = float(os.environ.get("CLK_PERIOD") or 10.0)
UNCERTAINTY = 0.30
LATE_DERATE = 1.05
MAX_TRANSITION = 1.0

# Clock transition at the launching register, with margin over the tree's
CLOCK_TRANSITION = 0.30

# Wire per um, the worse of met2 and met3 in the flow's estimates
# (kohm and pF): met2's resistance, met3's capacitance
WIRE_RESISTANCE = 8.929e-4
WIRE_CAPACITANCE = 2.14962e-4

FLOP = "sdfrtp_1"
GATES = ("nand2", "nor2", "inv", "mux2", "a21oi", "o21ai", "buf")
STRENGTHS = (1, 2, 4)

# Base drivers: cells of the routed netlists that drive no signal of
# their own, and the share of driving cells whose wire sets the spacing
# of the clusters where changes land
PHYSICAL = re.compile(r"^(fill|tapvpwrvgnd|decap|diode|conb)_")
SPACING_SHARE = 0.95


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# The statements of one group up to its closing brace
def parse_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == "\\":
            position += 1
            continue
        name = token
        if tokens[position + 1] == ":":
            value = tokens[position + 2]
            group["attributes"][name] = value.strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"Liberty statement not understood at {name}")
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] not in (",", "\\"):
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["name"] = arguments[0] if arguments else ""
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    raise ValueError("Liberty group not closed")


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find(f'cell ("{PREFIX}{name}")')
        if start < 0:
            raise ValueError(f"{PREFIX}{name} is not in {path}")
        brace = text.index("{", start)
        depth = 0
        for end in range(brace, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        tokens = TOKEN.findall(text[brace + 1:end + 1])
        cells[name], _ = parse_group(tokens, 0)
    return cells


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace("\\", "").replace('"', "").split(",") if item.strip()]


class Table:
    def __init__(self, group):
        attributes = group["attributes"]
        self.rows = numbers(attributes["index_1"])
        self.columns = numbers(attributes["index_2"]) if "index_2" in attributes else [0.0]
        values = numbers(attributes["values"])
        width = len(self.columns)
        self.values = [values[index:index + width] for index in range(0, len(values), width)]

    def __call__(self, row, column=0.0):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])
        r0, r1, fr = bracket(self.rows, row)
        c0, c1, fc = bracket(self.columns, column)
        low = self.values[r0][c0] + fc * (self.values[r0][c1] - self.values[r0][c0])
        high = self.values[r1][c0] + fc * (self.values[r1][c1] - self.values[r1][c0])
        return low + fr * (high - low)


def pins(cell):
    return {group["name"]: group for group in cell["groups"] if group["type"] == "pin"}


def timing_groups(pin, related=None, kinds=None):
    for group in pin["groups"]:
        if group["type"] != "timing":
            continue
        if related and group["attributes"].get("related_pin") != related:
            continue
        if kinds and group["attributes"].get("timing_type", "combinational") not in kinds:
            continue
        yield group


def tables(timing, names):
    return [Table(group) for group in timing["groups"] if group["type"] in names]


# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Worst delay and output transition over every arc and edge of one
# output pin, so that a stage needs no unateness
class Arc:
    def __init__(self, cell, output, related=None, kinds=None):
        self.delays = []
        self.transitions = []
        for timing in timing_groups(pins(cell)[output], related, kinds):
            self.delays += tables(timing, ("cell_rise", "cell_fall"))
            self.transitions += tables(timing, ("rise_transition", "fall_transition"))
        if not self.delays:
            raise ValueError(f"no timing arc to {output}")
        self.max_capacitance = float(pins(cell)[output]["attributes"].get("max_capacitance", "inf"))

    def __call__(self, transition, load):
        return (max(table(transition, load) for table in self.delays),
                max(table(transition, load) for table in self.transitions))


def input_capacitance(cell):
    return max(float(pin["attributes"]["capacitance"]) for pin in pins(cell).values()
               if pin["attributes"].get("direction") == "input" and pin["attributes"].get("clock") != "true")


# A cell into a wire with one pin at its end: the cell sees the whole
# capacitance, the wire adds its Elmore delay, and the far end's
# transition grows by ln 9 times that delay, added in quadrature
def drive(arc, transition, wire, load_pin):
    capacitance = WIRE_CAPACITANCE * wire + load_pin
    delay, near = arc(transition, capacitance)
    elmore = WIRE_RESISTANCE * wire * (WIRE_CAPACITANCE * wire / 2 + load_pin)
    far = math.hypot(near, math.log(9) * elmore)
    return dict(capacitance=capacitance, delay=delay + elmore, transition=far,
                over_capacitance=capacitance > arc.max_capacitance)


def arc_of(cell, name):
    if name.startswith("sdf"):
        return Arc(cell, "Q", "CLK", ("rising_edge",))
    return Arc(cell, "Y" if "Y" in pins(cell) else "X")


def clocked(cell):
    return any(pin["attributes"].get("clock") == "true" for pin in pins(cell).values())


# Every output of a base driver, a register's from its clock edge
def output_arcs(cell):
    kinds = ("rising_edge", "falling_edge") if clocked(cell) else None
    arcs = []
    for name, pin in pins(cell).items():
        if pin["attributes"].get("direction") != "output":
            continue
        try:
            arcs.append(Arc(cell, name, kinds=kinds))
        except ValueError:
            continue
    return arcs


# The longest wire that a cell drives to the transition limit, from the
# worst input transition that the limit allows (the clock's for a flop)
def wire_of(arc, transition, load_pin, step):
    wire = 0.0
    while True:
        stage = drive(arc, transition, wire + step, load_pin)
        if stage["transition"] > MAX_TRANSITION or stage["over_capacitance"]:
            return wire
        wire += step


def longest_wire(cells, name, load_pin, step):
    transition = CLOCK_TRANSITION if name.startswith("sdf") else MAX_TRANSITION
    return wire_of(arc_of(cells[name], name), transition, load_pin, step)


# The wire that a base driver carries as one more branch of its net, by
# its weakest output
def driver_wire(cell, load_pin, step):
    arcs = output_arcs(cell)
    if not arcs:
        return None
    transition = CLOCK_TRANSITION if clocked(cell) else MAX_TRANSITION
    return min(wire_of(arc, transition, load_pin, step) for arc in arcs)


# The path of a fix: a register of the region, spare gates in series and
# a register of the region, with every wire as long as the reach, as if
# each gate took its input from the region and gave its output back to
# it. Each gate stage is the slowest kind of the mix.
def path(cells, mix, depth, reach, load_pin):
    flop = cells[FLOP]
    setup = [table for timing in timing_groups(pins(flop)["D"], "CLK", ("setup_rising",))
             for table in tables(timing, ("rise_constraint", "fall_constraint"))]
    stages = [dict(cell=FLOP, **drive(arc_of(flop, FLOP), CLOCK_TRANSITION, reach, load_pin))]
    for level in range(depth):
        pin = float(pins(flop)["D"]["attributes"]["capacitance"]) if level == depth - 1 else load_pin
        worst = None
        for name in mix:
            stage = drive(arc_of(cells[name], name), stages[-1]["transition"], reach, pin)
            if worst is None or stage["delay"] > worst["delay"]:
                worst = dict(cell=name, **stage)
        stages.append(worst)
    arrival = LATE_DERATE * sum(stage["delay"] for stage in stages)
    setup_time = max(table(stages[-1]["transition"], CLOCK_TRANSITION) for table in setup)
    required = PERIOD - UNCERTAINTY - setup_time
    return dict(stages=stages, arrival=arrival, setup=setup_time, required=required,
                slack=required - arrival)


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


BEGIN = ".. The tables up to the next comment are generated by tests/spares/reach.py."
END = ".. End of the generated tables."


# Cells of a netlist by master, kit cells only
def census(path):
    pattern = re.compile(rf"^\s*{PREFIX}(\w+)\s+\S+\s*\(", re.M)
    return collections.Counter(pattern.findall(open(path).read()))


# Base drivers of the routed netlists: the drive-0 cells, the cells by
# the wire that they carry, and the spacing that most of them reach
def driver_tables(arguments, load_pin, reach):
    levels = {}
    for item in arguments.netlist:
        level, _, path = item.partition("=")
        levels[level] = census(path)
    masters = sorted({master for counts in levels.values() for master in counts if not PHYSICAL.match(master)})
    liberty = read_cells(arguments.liberty, masters)
    wires = {}
    for master in masters:
        wire = driver_wire(liberty[master], load_pin, arguments.step)
        if wire is not None:
            wires[master] = wire
    total = {master: sum(counts[master] for counts in levels.values()) for master in wires}
    cells = sum(total.values())

    # Spacing: the longest wire that the set share of the driving cells
    # carries, on a step of the search
    spacing = 0.0
    for wire in sorted(set(wires.values())):
        if sum(count for master, count in total.items() if wires[master] < wire) <= (1 - SPACING_SHARE) * cells:
            spacing = wire
    share = sum(count for master, count in total.items() if wires[master] >= spacing) / cells

    weakest = [[f"``{master}``"] + [str(counts[master]) for counts in levels.values()] + [f"{wires[master]:.0f}"]
               for master in sorted(wires, key=lambda name: (wires[name], name)) if master.endswith("_0")]
    bands = ((0.0, spacing, f"under {spacing:.0f}"), (spacing, reach, f"{spacing:.0f} to {reach:.0f}"),
             (reach, math.inf, f"{reach:.0f} and over"))
    banded = []
    for low, high, label in bands:
        inside = [master for master in wires if low <= wires[master] < high]
        common = sorted(inside, key=lambda name: -total[name])[:3]
        banded.append([label] + [str(sum(counts[master] for master in inside)) for counts in levels.values()]
                      + [", ".join(f"``{name}``" for name in common)])

    check = ""
    if "o21ai_0" in wires:
        stage = drive(output_arcs(liberty["o21ai_0"])[0], MAX_TRANSITION, 220.0, load_pin)
        check = (f" On 220 um the model gives an ``o21ai_0`` a transition of {stage['transition']:.2f} ns"
                 " at the far end.")
    names = [f"``{level}``" for level in levels]
    return spacing, "\n".join([
        "The drive-0 cells of the routed netlists and the longest wire that each carries as a further branch"
        " of its net are listed below.",
        "",
        rst_table(["Cell"] + names + ["Wire (um)"], weakest),
        "",
        f"{100 * share:.1f}% of the {cells} cells that drive a net in the routed netlists carry {spacing:.0f} um"
        f" or more, the spacing of the clusters where changes land.{check} All driving cells by their longest"
        " wire are listed below.",
        "",
        rst_table(["Wire (um)"] + names + ["Commonest"], banded),
    ])


def main():
    parser = argparse.ArgumentParser(description="Reach of a spare cluster at the slow corner.")
    parser.add_argument("--depth", type=int, default=4, help="spare gates in series on the path of a fix")
    parser.add_argument("--step", type=float, default=5.0, help="wire step of the search, um")
    parser.add_argument("--round", type=float, default=10.0, help="the reach is rounded down to this, um")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="routed netlist whose base drivers are listed")
    parser.add_argument("--doc", help="document whose generated tables are replaced")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib", f"{PREFIX}{CORNER}.lib"))
    arguments = parser.parse_args()

    names = [FLOP] + [f"{kind}_{strength}" for kind in GATES for strength in STRENGTHS]
    try:
        cells = read_cells(arguments.liberty, names)
    except (OSError, ValueError) as error:
        print(f"reach: {error}", file=sys.stderr)
        return 1

    # Each gate takes the smallest drive that reaches farther than the
    # design's flop, which starts every fix. The buffer repeats the wire
    # between two clusters of one fix, which can be twice the reach.
    load_pin = max(input_capacitance(cells[name]) for name in names if name != FLOP)
    flop_wire = longest_wire(cells, FLOP, load_pin, arguments.step)
    reach = math.floor(flop_wire / arguments.round) * arguments.round
    mix = []
    sizing = [[f"``{FLOP[:-2]}``, the design's flop", f"{flop_wire:.0f}", "", "", FLOP[-1]]]
    for kind in GATES:
        wires = {strength: longest_wire(cells, f"{kind}_{strength}", load_pin, arguments.step)
                 for strength in STRENGTHS}
        needed = 2 * reach if kind == "buf" else flop_wire
        chosen = min((strength for strength in STRENGTHS if wires[strength] > needed), default=None)
        if chosen is None:
            print(f"reach: no drive of {kind} reaches {needed:.0f} um", file=sys.stderr)
            return 1
        if kind != "buf":
            mix.append(f"{kind}_{chosen}")
        sizing.append([f"``{kind}``"] + [f"{wires[strength]:.0f}" for strength in STRENGTHS] + [str(chosen)])

    # The period must not set a shorter reach than the transition limit
    chosen_path = path(cells, mix, arguments.depth, reach, load_pin)
    if chosen_path["slack"] < 0.0:
        print(f"reach: {arguments.depth} gates at {reach:.0f} um miss {PERIOD:g} ns by {-chosen_path['slack']:.3f} ns",
              file=sys.stderr)
        return 1
    deepest = arguments.depth
    while path(cells, mix, deepest + 1, reach, load_pin)["slack"] >= 0.0:
        deepest += 1

    rows = [[f"``{stage['cell']}``", f"{reach:.0f}", f"{1000 * stage['capacitance']:.1f}",
             f"{stage['delay']:.3f}", f"{stage['transition']:.3f}"] for stage in chosen_path["stages"]]
    rows.append([f"sum with the late derate of {LATE_DERATE:g}", f"{reach * len(chosen_path['stages']):.0f}", "",
                 f"{chosen_path['arrival']:.3f}", ""])
    rows.append(["setup of the capturing register", "", "", f"{chosen_path['setup']:.3f}", ""])
    rows.append([f"required, {PERIOD:g} ns less {UNCERTAINTY:g} ns and setup", "", "",
                 f"{chosen_path['required']:.3f}", ""])
    rows.append(["slack", "", "", f"{chosen_path['slack']:.3f}", ""])

    parts = [
        BEGIN,
        "",
        rst_table(["Kind", "_1 (um)", "_2 (um)", "_4 (um)", "Drive"], sizing),
        "",
        f"The flop's wire of {flop_wire:.0f} um, rounded down to {arguments.round:.0f} um, gives the reach of "
        f"{reach:.0f} um. The path of a fix with {arguments.depth} spare gates at that reach is listed below, "
        f"at a period of {PERIOD:g} ns. With up to {deepest} gates in series it still meets the period, so the "
        "transition limit and not the period sets the reach.",
        "",
        rst_table(["Stage", "Wire (um)", "Load (fF)", "Delay (ns)", "Transition (ns)"], rows),
        "",
    ]
    spacing = None
    if arguments.netlist:
        try:
            spacing, text = driver_tables(arguments, load_pin, reach)
        except (OSError, ValueError) as error:
            print(f"reach: {error}", file=sys.stderr)
            return 1
        parts += [text, ""]
    parts.append(END)
    text = "\n".join(parts)
    if not arguments.doc:
        print(text)
        return 0
    with open(arguments.doc) as handle:
        document = handle.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        print(f"reach: {arguments.doc} holds no single pair of generated table comments", file=sys.stderr)
        return 1
    head, rest = document.split(BEGIN)
    _, tail = rest.split(END)
    with open(arguments.doc, "w") as handle:
        handle.write(head + text + tail)
    print(f"reach: {reach:.0f} um at {PERIOD:g} ns"
          + (f", spacing {spacing:.0f} um" if spacing is not None else "") + f", written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
