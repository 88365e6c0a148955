# ----------------------------------------------------------------------
# budget_tables.py      Port budget tables from the flat timing reports
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import textwrap

MODES = ["func", "shift", "bist"]
MODE_NAMES = {"func": "Functional mode", "shift": "Scan shift", "bist": "Memory BIST"}
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

# The groups of the engine's constraints, in their order
ENGINE_GROUPS = [
    ("Data inputs", "input", ["sample_*", "segment_*", "config_*", "hit_ready"]),
    ("Data outputs", "output", ["hit_valid", "hit_data", "engine_pause", "engine_busy"]),
    ("Control inputs", "input", ["engine_clock_enable", "rst_n"]),
    ("Test inputs", "input", ["test_mode", "test_scan_enable", "test_scan_in"]),
    ("Test outputs", "output", ["test_scan_out"]),
]

# The groups of the top's constraints, by the flat run's group and side
TOP_GROUPS = [
    (("trace", "input"), "Trace inputs"),
    (("trace", "output"), "Trace outputs"),
    (("register", "input"), "Register inputs"),
    (("register", "output"), "Register outputs and interrupt"),
    (("scan", "input"), "Scan inputs"),
    (("scan", "output"), "Scan outputs"),
    (("bist", "output"), "BIST done and fail"),
    (("reset", "input"), "Resets"),
    (("test", "input"), "Test mode inputs"),
]

ENGINE_ROW = re.compile(r"^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
ENGINE_CLOCK = re.compile(r"^engine mode (\S+) from (\S+) clk period ([0-9.]+) setup uncertainty ([0-9.]+) "
                          r"hold uncertainty ([0-9.]+)$")
TOP_FIELDS = ["group", "side", "clock", "ports", "outside", "inside", "used", "margin", "sram", "minimum",
              "hold", "hold_sram", "state", "worst", "members"]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def number(text, path, what):
    if text in ("untimed", "none"):
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {what} '{text}' is not a number")


def read_budget(path):
    lines = read_lines(path)
    if not lines or lines[0].split()[:3] != ["port", "side", "latest"]:
        raise ReportError(f"{path}: no header line")
    ports = {}
    clock = None
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ENGINE_CLOCK.match(line)
        if match:
            clock = dict(mode=match.group(1), sdc=match.group(2), period=float(match.group(3)),
                         setup=float(match.group(4)), hold=float(match.group(5)))
            continue
        match = ENGINE_ROW.match(line)
        if not match:
            raise ReportError(f"{path}: line not understood: {line}")
        name, side, late, early, _, budget, minimum, sram_late, sram_early, state = match.groups()
        ports[name] = dict(side=side, late=number(late, path, f"{name} latest"),
                           early=number(early, path, f"{name} earliest"),
                           budget=number(budget, path, f"{name} budget"),
                           minimum=number(minimum, path, f"{name} minimum"),
                           sram_late=sram_late, sram_early=sram_early, state=state)
    if clock is None:
        raise ReportError(f"{path}: no line with the engine's mode and clock")
    if not ports:
        raise ReportError(f"{path}: no port lines")
    return ports, clock


def read_top(path):
    lines = read_lines(path)
    if not lines or lines[0].split() != TOP_FIELDS:
        raise ReportError(f"{path}: no header line")
    rows = []
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != len(TOP_FIELDS):
            raise ReportError(f"{path}: line not understood: {line}")
        row = dict(zip(TOP_FIELDS, words))
        for field in ("outside", "inside", "used", "margin", "minimum", "hold"):
            row[field] = number(row[field], path, f"{row['group']} {field}")
        if not row["ports"].isdigit():
            raise ReportError(f"{path}: port count '{row['ports']}' is not a number")
        rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no port group lines")
    return rows


def constant(state):
    match = re.fullmatch(r"constant=([01])", state)
    return match.group(1) if match else None


# ----------------------------------------------------------------------
# Engine ports
# ----------------------------------------------------------------------

def engine_group(name, side):
    for label, group_side, patterns in ENGINE_GROUPS:
        if side == group_side and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    raise ReportError(f"engine port {name} ({side}) belongs to no group of the engine's constraints")


# Setup and hold margins of one port at one corner, on the budget's footing.
# The flat figures of an output hold the top's clock uncertainty, which the
# engine's budget leaves out, so the engine's own is taken off or added.
def engine_margins(port, clock):
    late = early = None
    if port["late"] is not None:
        late = port["late"] - (clock["setup"] if port["side"] == "output" else 0.0)
    if port["early"] is not None:
        early = port["early"] + (clock["hold"] if port["side"] == "output" else 0.0)
    setup = None if late is None else port["budget"] - late
    hold = None if early is None else early - port["minimum"]
    return late, setup, early, hold


def engine_rows(mode, slow, fast, errors):
    ports, clock = slow
    fast_ports, fast_clock = fast
    if set(ports) != set(fast_ports):
        raise ReportError(f"{mode}: the {SLOW} and {FAST} reports list different engine ports")
    if clock["mode"] != fast_clock["mode"]:
        raise ReportError(f"{mode}: the engine is in mode {clock['mode']} at {SLOW} and {fast_clock['mode']} at {FAST}")

    grouped = {label: [] for label, _, _ in ENGINE_GROUPS}
    for name, port in ports.items():
        grouped[engine_group(name, port["side"])].append(name)

    rows = []
    no_hold = []
    for label, _, _ in ENGINE_GROUPS:
        names = sorted(grouped[label])
        if not names:
            raise ReportError(f"{mode}: no engine port in the group {label.lower()}")
        held = {}
        timed = []
        for name in names:
            port = ports[name]
            value = constant(port["state"])
            if value is not None:
                if constant(fast_ports[name]["state"]) != value:
                    errors.append(f"{mode}: {name} is held at {value} at {SLOW} only")
                held.setdefault(value, []).append(name)
                continue
            if port["state"] not in ("clock", "no_hold"):
                errors.append(f"{mode}: {name} has the unknown state {port['state']}")
                continue
            if fast_ports[name]["state"] != port["state"]:
                errors.append(f"{mode}: {name} is {port['state']} at {SLOW} and {fast_ports[name]['state']} at {FAST}")
                continue
            timed.append(name)

        split = len(timed) > 0 and len(held) > 0
        if timed:
            worst_setup = worst_hold = None
            for name in timed:
                port = ports[name]
                if port["budget"] is None or port["minimum"] is None:
                    errors.append(f"{mode}: {name} has no budget in the engine's constraints")
                    continue
                for side in ("sram_late", "sram_early"):
                    if port[side] == "unknown" or fast_ports[name][side] == "unknown":
                        errors.append(f"{mode}: the path behind the {side[5:]} figure of {name} was not found")
                late, setup, early, hold = engine_margins(port, clock)
                if setup is None:
                    errors.append(f"{mode}: {name} has no setup figure at {SLOW}")
                elif worst_setup is None or setup < worst_setup["margin"]:
                    worst_setup = dict(port=name, use=late, margin=setup, sram=port["sram_late"])
                if port["state"] == "no_hold":
                    no_hold.append(name)
                    continue
                fast_early, fast_hold = engine_margins(fast_ports[name], fast_clock)[2:]
                if hold is None or fast_hold is None:
                    errors.append(f"{mode}: {name} has no hold figure at {SLOW if hold is None else FAST}")
                    continue
                margin = min(hold, fast_hold)
                sram = port["sram_early"] if hold <= fast_hold else fast_ports[name]["sram_early"]
                if worst_hold is None or margin < worst_hold["margin"]:
                    worst_hold = dict(port=name, slow=early, fast=fast_early, margin=margin, sram=sram)
            for worst, side in ((worst_setup, "setup"), (worst_hold, "hold")):
                if worst is not None and worst["margin"] < 0:
                    errors.append(f"{mode}: {worst['port']} misses its {side} budget by {-worst['margin']:.3f} ns")
            title = f"{label} ({', '.join(timed)})" if split else label
            rows.append(dict(title=title, setup=worst_setup, hold=worst_hold))
        for value, held_names in sorted(held.items()):
            title = f"{label} ({', '.join(held_names)})" if split else label
            rows.append(dict(title=title, constant=value))
    return rows, clock, no_hold


def engine_budgets(reports):
    # The budget of each group in each of the engine's own modes
    budgets = {}
    for mode in MODES:
        ports, clock = reports[mode][SLOW]
        for name, port in ports.items():
            key = (engine_group(name, port["side"]), clock["mode"])
            value = (port["budget"], port["minimum"])
            if None in value:
                continue
            if budgets.setdefault(key, value) != value:
                raise ReportError(f"the ports of {key[0].lower()} have different budgets in the engine's "
                                  f"{key[1]} mode")
    return budgets


# ----------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------

def top_label(row):
    for key, label in TOP_GROUPS:
        if key == (row["group"], row["side"]):
            return label
    raise ReportError(f"top ports {row['members']} belong to no group of the top's constraints")


def top_rows(mode, slow, fast, errors):
    fast_rows = {(row["group"], row["side"], row["clock"], constant(row["state"])): row for row in fast}
    order = {key: index for index, (key, _) in enumerate(TOP_GROUPS)}
    rows = []
    for row in sorted(slow, key=lambda row: (order.get((row["group"], row["side"]), -1), row["clock"],
                                            row["state"])):
        label = top_label(row)
        value = constant(row["state"])
        if value is None and row["state"] not in ("clock", "max_delay"):
            errors.append(f"{mode}: {label.lower()} on {row['clock']} is {row['state']} at {SLOW}")
            continue
        key = (row["group"], row["side"], row["clock"], value)
        if key not in fast_rows:
            errors.append(f"{mode}: {label.lower()} on {row['clock']} ({row['state']}) has no {FAST} line")
            continue
        fast_row = fast_rows[key]
        if fast_row["state"] != row["state"]:
            errors.append(f"{mode}: {label.lower()} on {row['clock']} is {row['state']} at {SLOW} and "
                          f"{fast_row['state']} at {FAST}")
            continue
        entry = dict(label=label, clock=row["clock"], members=row["members"].split(","), state=row["state"],
                     count=int(row["ports"]))
        if value is not None:
            entry.update(constant=value, outside=row["outside"])
            rows.append(entry)
            continue
        for field in ("outside", "inside", "used", "margin"):
            if row[field] is None:
                errors.append(f"{mode}: {label.lower()} on {row['clock']} has no {field} figure at {SLOW}")
        if row["state"] == "clock":
            for corner, source in ((SLOW, row), (FAST, fast_row)):
                if source["hold"] is None:
                    errors.append(f"{mode}: {label.lower()} on {row['clock']} has no hold figure at {corner}")
        for corner, source in ((SLOW, row), (FAST, fast_row)):
            for field in ("margin", "hold"):
                if source[field] is not None and source[field] < 0:
                    errors.append(f"{mode}: {label.lower()} on {row['clock']} has a {field} margin of "
                                  f"{source[field]:.3f} ns at {corner}")
            for field in ("sram", "hold_sram"):
                if source[field] == "unknown":
                    errors.append(f"{mode}: {label.lower()} on {row['clock']} has an unknown SRAM flag")
        entry.update(outside=row["outside"], minimum=row["minimum"], inside=row["inside"], used=row["used"],
                     margin=row["margin"], slow_hold=row["hold"], fast_hold=fast_row["hold"], worst=row["worst"],
                     sram=sram_word(row["sram"] == "yes", "yes" in (row["hold_sram"], fast_row["hold_sram"])))
        rows.append(entry)
    return rows


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def paragraph(text):
    return textwrap.fill(text, width=88, break_on_hyphens=False)


def literal(name):
    return f"``{name}``"


def ns(value):
    return "none" if value is None else f"{value:.3f}"


def sram_word(setup, hold):
    return {(False, False): "no", (True, False): "setup", (False, True): "hold", (True, True): "both"}[(setup, hold)]


def heading(text, mark):
    return [text, mark * len(text), ""]


def engine_table(rows):
    body = []
    for row in rows:
        if "constant" in row:
            held = f"held at {row['constant']}"
            body.append([row["title"], held, "constant in this mode", "", held, "constant in this mode", "", "no"])
            continue
        setup = row["setup"]
        hold = row["hold"]
        if hold is None:
            hold_cells = ["no hold check", "", ""]
        else:
            hold_cells = [f"{hold['slow']:.3f}, {hold['fast']:.3f}", f"{hold['margin']:.3f}", literal(hold["port"])]
        sram = sram_word(setup["sram"] == "yes", hold is not None and hold["sram"] == "yes")
        body.append([row["title"], ns(setup["use"]), ns(setup["margin"]), literal(setup["port"]), *hold_cells, sram])
    return table(["Group", "Latest", "Setup margin", "Set by", "Earliest (ss, ff)", "Hold margin", "Set by",
                  "SRAM"], body)


def top_table(rows):
    body = []
    split = {row["label"] for row in rows if "constant" in row and
             sum(other["label"] == row["label"] for other in rows) > 1}
    for row in rows:
        title = row["label"]
        if row["label"] in split:
            title += f" ({', '.join(row['members'])})"
        clock = "none" if row["clock"] == "none" else literal(row["clock"])
        if "constant" in row:
            held = f"held at {row['constant']}"
            outside = "" if row["outside"] is None else ns(row["outside"])
            body.append([title, clock, outside, "", held, "constant in this mode", "", "constant in this mode", "no"])
            continue
        inside = ns(row["inside"]) + (" (bound)" if row["state"] == "max_delay" else "")
        hold = "no hold check" if row["slow_hold"] is None else f"{row['slow_hold']:.3f}, {row['fast_hold']:.3f}"
        body.append([title, clock, ns(row["outside"]), inside, ns(row["used"]), ns(row["margin"]),
                     literal(row["worst"]), hold, row["sram"]])
    return table(["Group", "Clock", "Outside", "Inside", "Used", "Setup margin", "Set by", "Hold margin (ss, ff)",
                  "SRAM"], body)


# The ports of each group and clock, as the first mode groups them
def top_members(rows):
    members = {}
    for row in rows:
        key = (row["label"], row["clock"])
        entry = members.setdefault(key, dict(names=set(), count=0))
        entry["names"].update(row["members"])
        entry["count"] += row["count"]
    return [[label, "none" if clock == "none" else literal(clock),
             ", ".join(literal(name) for name in sorted(entry["names"])), str(entry["count"])]
            for (label, clock), entry in members.items()]


def document(run, reports, errors):
    budgets = engine_budgets(reports)
    engine = {}
    top = {}
    for mode in MODES:
        engine[mode] = engine_rows(mode, reports[mode][SLOW], reports[mode][FAST], errors)
        top[mode] = top_rows(mode, reports[mode]["top"][SLOW], reports[mode]["top"][FAST], errors)
    if errors:
        return None

    engine_modes = {mode: engine[mode][1]["mode"] for mode in MODES}
    closed = sorted({engine_modes[mode] for mode in MODES}, key=MODES.index)
    budget_rows = []
    for label, side, patterns in ENGINE_GROUPS:
        cells = [label, ", ".join(literal(pattern) for pattern in patterns), side]
        for engine_mode in closed:
            budget = budgets.get((label, engine_mode))
            cells.append("none" if budget is None else f"{budget[0]:.3f} / {budget[1]:.3f}")
        budget_rows.append(cells)

    banner = "\n".join([
        ".. " + "-" * 70,
        ".. port_budgets.rst   Port budgets, generated by tests/flat_timing/budget_tables.py",
        ".. " + "-" * 70,
    ])
    title = "Wapiti-TSE port budgets"
    parts = [banner, "", "=" * len(title), title, "=" * len(title), ""]

    parts += heading("1 Engine ports", "=")
    parts += [
        paragraph("The four engines (``u_engine0`` to ``u_engine3``) are copies of one hardened partition, which "
                  "was closed to the port budgets of its own constraints. Each budget is the delay outside the "
                  "port, counted from the mean clock arrival at the engine's registers, as the latest (setup) and "
                  "the earliest (hold) time. The engine's constraints set the budgets below, in ns, for each of "
                  "its modes."),
        "",
        table(["Group", "Ports", "Direction"] + [f"Budget in {mode}, max / min" for mode in closed], budget_rows),
        "",
        paragraph("The tables in this section set those budgets against the time that the top takes outside "
                  "the ports on the routed pair, with both levels timed as one design from their extracted "
                  "parasitics. Each figure is the worst over the four engines and over the ports of the group. "
                  "For an input it is the arrival at the first cell behind the port, over both edges. For an "
                  "output it is the time from the port to the top's capturing register, including its setup or "
                  "hold, less the setup uncertainty or plus the hold uncertainty of the engine's clock, so that "
                  "it stands on the budget's footing. The setup margin is the budget less the latest time, and "
                  "the hold margin the earliest time less the minimum, the lesser of the two corners. The "
                  "latest times are taken at ss, 1.60 V, 100 C, and the earliest at that corner and at ff, "
                  "1.95 V, -40 C."),
        "",
    ]
    for index, mode in enumerate(MODES, start=1):
        rows, clock, no_hold = engine[mode]
        parts += heading(f"1.{index} {MODE_NAMES[mode]} ({mode})", "-")
        parts += [
            paragraph(f"In the top's {mode} mode the engines run in their own {clock['mode']} mode, with ``clk`` "
                      f"at {clock['period']:g} ns. The top's use of the engine ports is listed below in ns."),
            "",
            engine_table(rows),
            "",
        ]
        if no_hold:
            names = " and ".join(literal(name) for name in no_hold)
            parts += [paragraph(f"In this mode {names} reaches the engines from a top port whose hold check the "
                                "top's constraints remove, so it has no hold figure."), ""]

    parts += heading("2 Top ports", "=")
    parts += [
        paragraph("The top's ports are budgeted by its own constraints, each group against one clock and counted "
                  "from the mean clock arrival at the registers. Its port groups are listed below." +
                  (" The test mode inputs have no delay, since case analysis holds them in every mode."
                   if all("constant" in row and row["outside"] is None
                          for mode in MODES for row in top[mode] if row["label"] == "Test mode inputs") else "")),
        "",
        table(["Group", "Clock", "Ports", "Bits"], top_members(top[MODES[0]])),
        "",
        paragraph("The tables that follow give, in ns, the delay "
                  "outside each group as the constraints apply it, the time left inside (the period less the "
                  "setup uncertainty and the delay outside, or the bound of a set_max_delay less the delay "
                  "outside), the time that the routed design uses inside, which is the time left less the "
                  "margin, and the margins. Each figure is the worst over the ports of the group. The setup "
                  "figures are taken at ss, 1.60 V, 100 C, and the hold margins at that corner and at ff, "
                  "1.95 V, -40 C. The minimum delay outside is 0.0 ns for every group."),
        "",
    ]
    minimums = {row["minimum"] for mode in MODES for row in top[mode] if "constant" not in row}
    if minimums != {0.0}:
        raise ReportError(f"the top's minimum delays outside are {sorted(minimums)}, not 0.0 ns only")
    for index, mode in enumerate(MODES, start=1):
        parts += heading(f"2.{index} {MODE_NAMES[mode]} ({mode})", "-")
        parts += [paragraph(f"The top's use of its port groups in {mode} mode is listed below in ns."), "",
                  top_table(top[mode]), ""]
        if any(row["state"] == "max_delay" for row in top[mode]):
            parts += [paragraph("The resets are asynchronous. Their paths are bounded by set_max_delay from the "
                                "pin, which gives the time left inside, and have no hold check."), ""]

    flagged = []
    for mode in MODES:
        flagged += [f"{row['title'].lower()} in {mode}" for row in engine[mode][0]
                    if "constant" not in row and (row["setup"]["sram"] == "yes" or
                                                  (row["hold"] is not None and row["hold"]["sram"] == "yes"))]
        flagged += [f"{row['label'].lower()} on {row['clock']} in {mode}" for row in top[mode]
                    if "constant" not in row and row["sram"] != "no"]

    parts += heading("3 Estimates and source", "=")
    if flagged:
        parts += [paragraph("The figures marked in the SRAM column come from a worst path that starts at, runs "
                            "through or ends at an SRAM, so they rest on the SRAMs' typical-only timing views "
                            f"and are estimates. These are {', '.join(flagged)}."), ""]
    else:
        parts += [paragraph("No worst path behind these figures starts at, runs through or ends at an SRAM, so "
                            "none of them rests on the SRAMs' typical-only timing views."), ""]
    parts += [
        paragraph("The SRAM column covers only the worst path behind each figure, so a path through an SRAM "
                  "with more margin is not marked."),
        "",
        paragraph(f"This file is generated by tests/flat_timing/budget_tables.py (``make budgets``) from the "
                  f"flat timing reports of run {run}, and is not edited by hand."),
        "",
    ]
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Writes the port budget tables from the flat timing reports.")
    parser.add_argument("--run", required=True, help="name of the run whose flat timing is read")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing reports")
    parser.add_argument("--out", default="doc/port_budgets.rst", help="document to write")
    arguments = parser.parse_args()

    errors = []
    try:
        reports = {}
        for mode in MODES:
            reports[mode] = {"top": {}}
            for corner in (SLOW, FAST):
                folder = os.path.join(arguments.flat, mode, corner)
                reports[mode][corner] = read_budget(os.path.join(folder, "budget.rpt"))
                reports[mode]["top"][corner] = read_top(os.path.join(folder, "top_ports.rpt"))
        text = document(arguments.run, reports, errors)
    except ReportError as error:
        errors.append(str(error))

    if errors:
        for error in errors:
            print(f"budget tables: {error}", file=sys.stderr)
        count = f"{len(errors)} fault" + ("s" if len(errors) > 1 else "")
        print(f"budget tables: {arguments.out} not written, {count}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"budget tables: {arguments.out} written from run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
