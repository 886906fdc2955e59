#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py   worst paths of each mode from a sign-off run
# ----------------------------------------------------------------------------
"""Usage: worst_paths.py SIGNOFF_DIR COUNT TITLE > runs/reports/NAME/FILE.txt

For every mode under SIGNOFF_DIR/timing, prints the COUNT worst setup paths
at ss_100C_1v60 and hold paths at ff_n40C_1v95: slack, path group, start and
end. Fails where a mode, corner or report is missing or holds no path."""

import os
import re
import sys

CORNERS = (("setup", "ss_100C_1v60"), ("hold", "ff_n40C_1v95"))


def paths(report):
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1)))
    return sorted(found)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    root, count, title = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    timing = os.path.join(root, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        sys.exit(f"worst_paths: no modes under {timing}")
    print(f"{title} (written by scripts/worst_paths.py)")
    for mode in modes:
        for side, corner in CORNERS:
            report = os.path.join(timing, mode, corner, f"{side}.rpt")
            if not os.path.isfile(report):
                sys.exit(f"worst_paths: {report} is missing")
            found = paths(report)
            if not found:
                sys.exit(f"worst_paths: no path in {report}")
            print()
            print(f"{mode}, {side} at {corner}")
            for slack, group, start, end in found[:count]:
                print(f"  {slack:8.4f}  {group:12s} {start} -> {end}")


if __name__ == "__main__":
    main()
