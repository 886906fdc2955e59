#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_slack.py   worst setup slack and failing endpoints by unit
# ----------------------------------------------------------------------------
"""Reads the endpoint table of scripts/unit_slack.tcl and prints, for each
unit (the first level of the instance path, or the port group), the worst
slack, the number of endpoints and the number that fail."""

import re
import sys


ROW = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    name = endpoint.split("/")[0]
    parts = name.split(".")
    if parts[0].startswith("u_"):
        return ".".join(parts[:2]) if parts[0] == "u_solver" and len(parts) > 2 else parts[0]
    return re.split(r"[\[.$]", name)[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_slack.py ENDPOINTS")
    worst_of = {}
    for line in open(sys.argv[1]):
        match = ROW.match(line.strip())
        if not match:
            continue
        endpoint, slack = match.group(1), float(match.group(4))
        worst_of[endpoint] = min(slack, worst_of.get(endpoint, slack))
    if not worst_of:
        sys.exit("unit_slack.py: no endpoint rows in " + sys.argv[1])
    units = {}
    for endpoint, slack in worst_of.items():
        worst, count, failing = units.get(unit_of(endpoint), (1e9, 0, 0))
        units[unit_of(endpoint)] = (min(worst, slack), count + 1, failing + (slack < 0))
    print(f"{'unit':34} {'worst ns':>9} {'endpoints':>10} {'failing':>8}")
    for unit, (worst, count, failing) in sorted(units.items(), key=lambda item: item[1][0]):
        print(f"{unit:34} {worst:9.3f} {count:10d} {failing:8d}")
    print(f"{'all':34} {min(worst_of.values()):9.3f} {len(worst_of):10d} {sum(s < 0 for s in worst_of.values()):8d}")


if __name__ == "__main__":
    main()
