#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py   short excerpt of a sign-off report
# ----------------------------------------------------------------------------
"""Usage: signoff_excerpt.py REPORT.json TITLE > runs/reports/NAME/FILE.txt

Prints the title, one line for each check with its status and item count,
the failing items if any, the run's figures and its verdict."""

import json
import sys

# Figures that the run records quote, where the report has them
KEY_FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "clock_power_mw", "clock_slew_ps",
               "port_skew_ns", "ir_drop_pct", "placed_cells", "synth_cells", "die_area_um2",
               "bench_score_cycles", "bench_solver_cycles", "bench_reload_busy_cycles",
               "bench_stop_drain_cycles", "cells_added", "cells_removed", "cells_moved",
               "cells_resized", "nets_rerouted", "all_levels_cells"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit("signoff_excerpt: no checks in %s" % sys.argv[1])

    print("%s (written by scripts/signoff_excerpt.py)" % sys.argv[2])
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        status = check.get("status", "?")
        passed = sum(1 for item in items if item.get("status") == "pass")
        count = "%d of %d items passed" % (passed, len(items)) if items else ""
        print(("%-5s %-12s %s" % (status, name, count)).rstrip())
        for item in items:
            if item.get("status") not in ("pass", "n/a", "na"):
                print("        %s %s: %s" % (item.get("status"), item.get("name"), item.get("text", "")[:160]))
    print()
    figures = report.get("figures", {})
    shown = ["%s=%s" % (key, round(figures[key], 4) if isinstance(figures[key], float) else figures[key])
             for key in KEY_FIGURES if key in figures]
    print("figures: " + " ".join(shown))
    verdict = report.get("verdict")
    if verdict is None:
        sys.exit("signoff_excerpt: no verdict in %s" % sys.argv[1])
    print("verdict: SIGNOFF %s %s, release bars: %s" % (verdict, report.get("name"), report.get("release")))


if __name__ == "__main__":
    main()
