# ----------------------------------------------------------------------
# record_figures.py     Main sign-off figures of a run into signoff.csv
# ----------------------------------------------------------------------
# Usage: python3 runs/record_figures.py build/signoff [LEVEL ...]
#
# Each level's row set is replaced by the figures of its report.json that
# sign-off's record check compares. Levels that are not named keep their
# rows, unless they no longer have a sign-off configuration.

import csv
import json
import pathlib
import sys

FIGURES = [
    "bench_bist_cycles", "bench_link_mbytes_per_s", "bench_link_stall_cycles_per_replay",
    "bench_replay_later_stall_cycles", "bench_replay_lone_stall_cycles", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
    "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]

signoff = pathlib.Path(sys.argv[1])
levels = sys.argv[2:] or ["tse_engine", "tse_top"]
table = pathlib.Path(__file__).with_name("signoff.csv")

configurations = pathlib.Path(__file__).resolve().parent.parent / "signoff"
rows = [row for row in csv.DictReader(table.open())
        if row["name"] not in levels and (configurations / f"{row['name']}.toml").exists()]
for level in levels:
    report = json.loads((signoff / level / "report.json").read_text())
    figures = report.get("figures")
    if not figures:
        sys.exit(f"record_figures: {level}: no figures in its report")
    for figure in FIGURES:
        if figure in figures:
            rows.append({"name": level, "figure": figure, "value": f"{figures[figure]:.6g}"})

rows.sort(key=lambda row: (row["name"], row["figure"]))
with table.open("w", newline="") as channel:
    writer = csv.DictWriter(channel, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record_figures: {len(rows)} rows in {table}")
