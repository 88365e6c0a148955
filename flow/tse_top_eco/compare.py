#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare.py            Before and after figures of the ECO
# ----------------------------------------------------------------------

import argparse
import json
import sys

ROWS = [
    ("setup_slack_func_ss_100C_1v60_ns", "setup, func, ss (ns)", "{:+.3f}"),
    ("setup_slack_shift_ss_100C_1v60_ns", "setup, shift, ss (ns)", "{:+.3f}"),
    ("hold_slack_func_ff_n40C_1v95_ns", "hold, func, ff (ns)", "{:+.3f}"),
    ("hold_slack_shift_ff_n40C_1v95_ns", "hold, shift, ff (ns)", "{:+.3f}"),
    ("clock_skew_ns", "clock skew (ns)", "{:.3f}"),
    ("wire_length_um", "wire length (um)", "{:,.0f}"),
    ("vias", "vias", "{:,.0f}"),
    ("ir_drop_mv", "static IR drop (mV)", "{:.3f}"),
    ("ir_drop_pct", "static IR drop (%)", "{:.4f}"),
    ("power_mw", "power (mW)", "{:.2f}"),
    ("placed_cells", "placed cells", "{:,.0f}"),
    ("registers", "registers", "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:,.0f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
]

ECO_ROWS = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def main():
    parser = argparse.ArgumentParser(description="table of an ECO's figures from two sign-off reports")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["Release 1.2", "Release 1.3"])
    arguments = parser.parse_args()
    first, second = arguments.labels
    before = json.load(open(arguments.before))
    after = json.load(open(arguments.after))
    missing = [key for key, _, _ in ROWS if key not in before["figures"] or key not in after["figures"]]
    missing += [key for key in ECO_ROWS if key not in after["figures"]]
    if missing:
        sys.exit(f"compare: figures missing from the reports: {', '.join(missing)}")

    rows = [(label, form.format(before["figures"][key]), form.format(after["figures"][key]))
            for key, label, form in ROWS]
    rows += [(key.replace("_", " "), "", f"{after['figures'][key]:.0f}") for key in ECO_ROWS]
    widths = [max(len(row[i]) for row in rows + [("Figure", first, second)]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Figure", first, second), widths)))
    print(rule)
    for row in rows:
        print("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].rjust(widths[2])]))
    print(rule)
    print(f"\nverdicts: {first} {before['verdict']}, {second} {after['verdict']}")


if __name__ == "__main__":
    main()
