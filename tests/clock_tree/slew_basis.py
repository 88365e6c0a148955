#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slew_basis.py         Clock cells' Liberty figures behind the slew limit
# ----------------------------------------------------------------------

"""Prints the tables of the clock path slew limit's derivation from the
kit's Liberty files at the three corners."""

import argparse
import bisect
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
PREFIX = "sky130_fd_sc_hd__"

# Drivers of the tree's nets, with the loads at which they were read
TREE_DRIVERS = ["clkbuf_4", "clkbuf_8", "clkbuf_16", "sdlclkp_4"]
LOADS = [0.01, 0.02, 0.05, 0.1, 0.15, 0.2, 0.3]

# Cells whose delay the input slew moves: trunk and tree buffers, the
# crossing's inverters, the gate, a delay cell and the register
STAGES = [
    ("clkbuf_16", "A", "X", 0.10),
    ("clkbuf_4", "A", "X", 0.03),
    ("clkinv_16", "A", "Y", 0.15),
    ("bufinv_16", "A", "Y", 0.10),
    ("sdlclkp_4", "CLK", "GCLK", 0.05),
    ("clkdlybuf4s50_2", "A", "X", 0.01),
    ("sdfrtp_1", "CLK", "Q", 0.005),
]
SLEWS = [0.05, 0.22, 0.70]

# Trunk drivers and the slew for which their load is read
TRUNK_DRIVERS = [("clkbuf_16", "A", "X"), ("bufinv_16", "A", "Y"), ("clkinv_16", "A", "Y"),
                 ("sdlclkp_4", "CLK", "GCLK")]


class Library:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n    cell \("([^"]+)"\) \{', self.text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(self.text)
            self.cells[name] = self.text[start:end]

    def pin(self, cell, pin):
        text = self.cells[PREFIX + cell]
        match = re.search(r'\n        pin \("%s"\) \{' % re.escape(pin), text)
        if not match:
            sys.exit("slew_basis: no pin %s on %s" % (pin, cell))
        following = re.search(r'\n        pin \(', text[match.end():])
        return text[match.start(): match.end() + following.start() if following else len(text)]

    def capacitance(self, cell, pin):
        return float(re.search(r'\n\s+capacitance : ([0-9.]+)', self.pin(cell, pin)).group(1))

    def arc(self, cell, pin, related, kind):
        for block in re.split(r'\n            timing \(\) \{', self.pin(cell, pin))[1:]:
            found = re.search(r'related_pin : "([^"]+)"', block)
            timing = re.search(r'timing_type : "?(\w+)"?', block)
            if not found or found.group(1) != related:
                continue
            if kind and (not timing or timing.group(1) != kind):
                continue
            tables = {}
            pattern = r'(\w+) \("?\w+"?\) \{\s*index_1\("([^"]+)"\);\s*(?:index_2\("([^"]+)"\);\s*)?values\(([^;]+)\);'
            for table in re.finditer(pattern, block):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(4))]
                first = [float(value) for value in table.group(2).split(",")]
                second = [float(value) for value in table.group(3).split(",")] if table.group(3) else None
                tables[table.group(1)] = (first, second, rows)
            return tables
        sys.exit("slew_basis: no %s arc from %s to %s/%s" % (kind or "delay", related, cell, pin))


def interpolate(axis, values, x):
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def lookup(table, first, second=None):
    axis, other, rows = table
    if other is None:
        return interpolate(axis, rows[0] if len(rows) == 1 else [row[0] for row in rows], first)
    return interpolate(axis, [interpolate(other, row, second) for row in rows], first)


def transition(tables, slew, load):
    return max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))


def rule(widths):
    return " ".join("=" * width for width in widths)


def table(widths, header, rows):
    lines = [rule(widths), " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule(widths)]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule(widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--register-limit", type=float, default=0.150,
                        help="sign-off's clock pin slew at the typical corner, ns")
    parser.add_argument("--aim", type=float, default=0.18, help="trunk slew aim at ss, ns")
    arguments = parser.parse_args()

    libraries = {}
    for corner in CORNERS:
        path = os.path.join(arguments.lib_dir, "sky130_fd_sc_hd__%s.lib" % corner)
        if not os.path.exists(path):
            sys.exit("slew_basis: missing %s" % path)
        libraries[corner] = Library(path)
    slow, typical, fast = (libraries[corner] for corner in CORNERS)

    # Output transition at ss over that at tt, at the same load, with
    # the input slews in the same ratio
    ratio_rows = []
    least = None
    for cell in TREE_DRIVERS:
        pin, related = ("GCLK", "CLK") if cell.startswith("sdlclkp") else ("X", "A")
        arcs = (slow.arc(cell, pin, related, None), typical.arc(cell, pin, related, None))
        ratios = [transition(arcs[0], 0.20, load) / transition(arcs[1], 0.13, load) for load in LOADS]
        ratio_rows.append([cell] + ["%.2f" % value for value in ratios])
        least = min(least, min(ratios)) if least is not None else min(ratios)
    limit = arguments.register_limit * least
    print("Output transition at ss_100C_1v60 over tt_025C_1v80, by load in pF\n")
    print(table([12] + [6] * len(LOADS), ["Cell"] + ["%g" % load for load in LOADS], ratio_rows))
    print("\nleast ratio %.3f, so %.0f ps at tt_025C_1v80 is %.3f ns at ss_100C_1v60\n"
          % (least, 1000 * arguments.register_limit, limit))

    # Delay by input slew and the difference of the falling and the rising edge
    rows = []
    for cell, related, pin, load in STAGES:
        cells = [cell, "%g" % load]
        for corner in CORNERS:
            arc = libraries[corner].arc(cell, pin, related, None)
            rise = [lookup(arc["cell_rise"], slew, load) for slew in SLEWS]
            fall = [lookup(arc["cell_fall"], slew, load) for slew in SLEWS]
            cells.append("%.3f" % ((rise[1] + fall[1]) / 2 - (rise[0] + fall[0]) / 2))
            cells.append("%.3f" % ((rise[2] + fall[2]) / 2 - (rise[0] + fall[0]) / 2))
            cells.append("%+.3f" % (fall[1] - rise[1]))
        rows.append(cells)
    header = ["Cell", "Load"]
    for corner in ["ss", "tt", "ff"]:
        header += ["%s +0.22" % corner, "+0.70", "fall-rise"]
    print("Delay growth from an input slew of 0.05 ns, and fall less rise at 0.22 ns, in ns\n")
    print(table([16, 6] + [8, 6, 9] * 3, header, rows))

    # Register constraints by clock slew, whose tables have three indices
    rows = []
    for kind in ["setup_rising", "hold_rising"]:
        cells = ["sdfrtp_1 D " + kind.split("_")[0]]
        for corner in CORNERS:
            arc = libraries[corner].arc("sdfrtp_1", "D", "CLK", kind)
            values = [max(lookup(arc["rise_constraint"], slew, 0.1), lookup(arc["fall_constraint"], slew, 0.1))
                      for slew in SLEWS]
            cells += ["%.3f" % value for value in values]
        rows.append(cells)
    arc = slow.arc("sdfrtp_1", "D", "CLK", "setup_rising")
    print("\nRegister constraints at clock slews of %s ns (tables indexed at %s ns)\n"
          % (", ".join("%g" % slew for slew in SLEWS), ", ".join("%g" % value for value in arc["rise_constraint"][0])))
    print(table([22] + [7] * 9, ["Arc"] + ["%s %g" % (corner[:2], slew) for corner in CORNERS for slew in SLEWS], rows))

    # Load that each trunk driver carries within the aim at ss
    rows = []
    for cell, related, pin in TRUNK_DRIVERS:
        arc = slow.arc(cell, pin, related, None)
        low, high = 0.0005, 1.0
        for _ in range(60):
            middle = (low + high) / 2
            if transition(arc, arguments.aim, middle) > arguments.aim:
                high = middle
            else:
                low = middle
        rows.append([cell, "%.4f" % slow.capacitance(cell, related), "%.3f" % low,
                     "%.3f" % lookup(arc["cell_rise"], arguments.aim, low)])
    print("\nLoad for an output slew of %.2f ns at ss_100C_1v60, with that slew at the input\n" % arguments.aim)
    print(table([12, 11, 10, 10], ["Cell", "Input (pF)", "Load (pF)", "Delay (ns)"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
