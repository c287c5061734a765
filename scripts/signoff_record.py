# =============================================================================
# signoff_record.py
# Writes a sign-off run's figures into runs/signoff.csv
# =============================================================================

# Usage: signoff_record.py REPORT_JSON RECORD_CSV
# The rows of the report's design replace that design's rows in the record;
# rows of other designs stay. Values keep six significant digits. Only the
# figures that the record check compares are written: with all 92 figures
# of the report, the check failed on the 76 that it does not measure.

RECORD_FIGURES = [
    "bench_block_cycles", "bench_window_end_ns", "bench_window_start_ns",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
    "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]

import csv
import json
import sys

report_path, record_path = sys.argv[1:3]
with open(report_path) as handle:
    report = json.load(handle)
name = report["name"]
figures = report["figures"]
if not figures:
    sys.exit(f"signoff_record: {report_path} has no figures")

rows = []
try:
    with open(record_path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] != name]
except FileNotFoundError:
    pass
missing = [figure for figure in RECORD_FIGURES if figure not in figures]
if missing:
    sys.exit(f"signoff_record: {report_path} lacks {', '.join(missing)}")
for figure in RECORD_FIGURES:
    value = figures[figure]
    if not isinstance(value, (int, float)):
        sys.exit(f"signoff_record: figure {figure} is not a number: {value!r}")
    rows.append({"name": name, "figure": figure, "value": f"{value:g}"})
rows.sort(key=lambda row: (row["name"], row["figure"]))

with open(record_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"signoff_record: {len(RECORD_FIGURES)} figures of {name} written to {record_path}")
