#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_figures.py   recorded sign-off figures from a run's report
# ----------------------------------------------------------------------------

"""Rewrites the rows of one design in runs/signoff.csv from the figures of a
sign-off run (report.json), keeping the figures that the file already lists.
A figure missing from the report stops the script."""

import csv
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record_figures.py DESIGN REPORT_JSON CSV")
    design, report_path, csv_path = sys.argv[1:]

    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})

    with open(csv_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    names = [row["figure"] for row in rows if row["name"] == design]
    if not names:
        sys.exit(f"record_figures: {csv_path} has no rows for {design}")

    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"record_figures: {report_path} lacks {', '.join(missing)}")

    with open(csv_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        for row in rows:
            if row["name"] == design:
                row["value"] = f"{figures[row['figure']]:.6g}"
            writer.writerow(row)
    print(f"record_figures: {len(names)} figures of {design} from {report_path}")


if __name__ == "__main__":
    main()
