#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_table.py        Hand-off view table of the integration notes
# ----------------------------------------------------------------------

import argparse
import math
import re
import pathlib
import sys

BEGIN = ".. views-table-begin"
END = ".. views-table-end"
HEADINGS = ("File", "Level", "Kind", "Corner or mode", "Size (kB)")


def expected_views(level, corners, modes):
    yield f"{level}.gds", "layout", ""
    yield f"{level}.lef", "abstract", ""
    yield f"{level}.v", "netlist", ""
    yield f"{level}_powered.v", "netlist with supplies", ""
    for corner in corners:
        yield f"{level}_{corner}.lib", "timing", corner
    for corner in corners:
        yield f"{level}_{corner}.spef", "parasitics", corner
    for mode in modes:
        yield f"{level}_{mode}.sdc", "constraints", mode


def collect(build, levels, corners, folders):
    rows = []
    faults = []
    for level, modes in levels:
        folder = build / folders.get(level, level) / "views"
        names = set()
        for name, kind, setting in expected_views(level, corners, modes):
            names.add(name)
            path = folder / name
            if not path.is_file():
                faults.append(f"{path} is missing")
                continue
            size = path.stat().st_size
            if size == 0:
                faults.append(f"{path} is empty")
                continue
            kilobytes = max(1, math.ceil(size / 1000))
            rows.append((f"``{name}``", f"``{level}``", kind, setting, f"{kilobytes:,}"))

        # The folder is handed over whole, so it holds views and nothing else.
        if folder.is_dir():
            for path in sorted(folder.iterdir()):
                if path.name not in names:
                    faults.append(f"{path} is no hand-off view")
    return rows, faults


# Slack that each mode's views give at each corner, from the reports of
# the stand-alone check
SLACK = re.compile(r"^slack\s+(setup|hold)\s+(-?[0-9]+\.[0-9]+) ns$")


def collect_slack(checks, levels, corners):
    rows = []
    faults = []
    for level, modes in levels:
        for mode in modes:
            row = [f"``{level}``", mode]
            for corner in corners:
                path = checks / f"{level}_{mode}_{corner}.rpt"
                try:
                    lines = path.read_text().splitlines()
                except OSError as error:
                    faults.append(f"cannot read {path}: {error.strerror}")
                    row += ["", ""]
                    continue
                if not lines or lines[-1] != "result PASS":
                    faults.append(f"{path} does not end in 'result PASS'")
                found = {}
                for line in lines:
                    match = SLACK.match(line)
                    if match:
                        if match.group(1) in found:
                            faults.append(f"{path} gives the {match.group(1)} slack twice")
                        found[match.group(1)] = float(match.group(2))
                for check in ("setup", "hold"):
                    if check not in found:
                        faults.append(f"{path} gives no {check} slack")
                        row.append("")
                    else:
                        row.append(f"{found[check]:.3f}")
            rows.append(tuple(row))
    return rows, faults


def rst_table(rows, headings=HEADINGS, right=None):
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    aligned = right if right is not None else (len(widths) - 1,)

    def line(cells):
        padded = [cell.rjust(width) if index in aligned else cell.ljust(width)
                  for index, (cell, width) in enumerate(zip(cells, widths))]
        return " ".join(padded).rstrip()

    return [rule, line(headings), rule, *(line(row) for row in rows), rule]


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off view table into the integration notes.")
    parser.add_argument("--run", required=True, help="name of the run whose build is listed")
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "MODE"),
                        help="a level and its hand-off modes")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="build folder of a level whose views lie elsewhere than under its own name")
    parser.add_argument("--checks", required=True, type=pathlib.Path,
                        help="reports of the stand-alone check of each level, mode and corner")
    parser.add_argument("--check-corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--doc", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    levels = [(entry[0], entry[1:]) for entry in arguments.level]
    folders = dict(entry.split("=", 1) for entry in arguments.folder)
    rows, faults = collect(arguments.build, levels, arguments.corners, folders)
    slack_rows, slack_faults = collect_slack(arguments.checks, levels, arguments.check_corners)
    faults += slack_faults

    text = arguments.doc.read_text()
    lines = text.split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        faults.append(f"{arguments.doc} needs one line '{BEGIN}' and, after it, one line '{END}'")

    if faults:
        for fault in faults:
            print(f"views-table: {fault}", file=sys.stderr)
        print(f"views-table: {len(faults)} fault(s), {arguments.doc} left as it was", file=sys.stderr)
        return 1

    table = [
        "",
        "This table is generated by ``tests/views/views_table.py`` from the build",
        f"of the run ``{arguments.run}``.",
        "",
        *rst_table(rows),
        "",
        "Each mode's constraints, read with the level's netlist, its parasitics",
        "and the timing views of the blocks that it places, give the worst",
        "slack listed below in ns, at the slow and the fast corner.",
        "",
        *rst_table(slack_rows, ("Level", "Mode", *(f"{check}, {corner}" for corner in arguments.check_corners
                                                   for check in ("Setup", "Hold"))), right=(2, 3, 4, 5)),
        "",
    ]
    start = lines.index(BEGIN)
    end = lines.index(END)
    lines[start + 1:end] = table
    arguments.doc.write_text("\n".join(lines))
    print("\n".join(table))
    print(f"views-table: {len(rows)} views of {len(levels)} levels written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
