#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_input_fault.py   netlist with one used spare's input miswired
# ----------------------------------------------------------------------------
"""Usage: spare_input_fault.py NETLIST SPARES OUTPUT

Takes the first spare named in SPARES (one line a spare: instance, cell,
x, y) and moves its input B onto the net of its input A, so that the spare
no longer sees the signal that the ECO gave it. The equivalence check of the
result must fail."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, spares, output = sys.argv[1:]
    lines = [line.split() for line in open(spares) if line.strip()]
    if not lines:
        sys.exit("spare_input_fault: no spare in %s" % spares)
    name = lines[0][0]
    text = open(netlist).read()

    pattern = re.compile(r"(\n\s*\S+\s+\\?%s\s*\()(.*?)(\);)" % re.escape(name), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("spare_input_fault: %s not in %s" % (name, netlist))
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+(?:\s)?)\s*\)", match.group(2)))
    if "A" not in pins or "B" not in pins:
        sys.exit("spare_input_fault: %s has no inputs A and B" % name)
    if pins["A"].strip() == pins["B"].strip():
        sys.exit("spare_input_fault: %s already has A and B on one net" % name)
    body = re.sub(r"\.B\(\s*[^()\s]+\s*\)", ".B(%s)" % pins["A"].strip(), match.group(2))
    with open(output, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print("spare_input_fault: %s/B moved from %s to %s" % (name, pins["B"].strip(), pins["A"].strip()))


if __name__ == "__main__":
    main()
