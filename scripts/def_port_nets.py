#!/usr/bin/env python3
"""Check that no net of a DEF bears a port's name unless it is that port's net.

A reader that joins a port to the net of its name, rather than to the net
that the PINS section names, would otherwise give that net a second driver.

    def_port_nets.py FINAL.def               check; exit 1 on a finding
    def_port_nets.py --bad FINAL.def OUT.def  write a copy with one finding

The copy renames one internal net after a port whose net is another one, so
that the check can be seen to fail on it.
"""

import re
import sys


def sections(path):
    """Pins with their nets, and nets with their connections, of a DEF."""
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"^PINS\b", line):
                section = "pins"
                continue
            if re.match(r"^(SPECIAL)?NETS\b", line):
                section = "nets"
                continue
            if re.match(r"^END (PINS|NETS|SPECIALNETS)\b", line):
                section = None
                current = None
                continue
            if section == "pins":
                match = re.match(r"^\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    pins[match.group(1)] = match.group(2)
                elif re.match(r"^\s*- ", line):
                    raise SystemExit(f"def_port_nets: unread pin line: {line.strip()}")
            elif section == "nets":
                # A net's connections stand ahead of its first '+' (its use
                # and wiring), which is not kept.
                match = re.match(r"^\s*- (\S+)(.*)", line)
                if match:
                    current = match.group(1)
                    text = match.group(2)
                    connections = text.split("+", 1)[0]
                    nets[current] = connections
                    if "+" in text:
                        current = None
                elif current is not None:
                    text = line.strip()
                    nets[current] += " " + text.split("+", 1)[0]
                    if "+" in text:
                        current = None
    if not pins or not nets:
        raise SystemExit(f"def_port_nets: {path} has no PINS or no NETS section")
    return pins, nets


def findings(pins, nets):
    found = []
    for port, net in sorted(pins.items()):
        if port == net:
            continue
        if port in nets:
            on_port = f"( PIN {port} )" in nets[port]
            found.append((port, net, on_port))
    return found


def check(path):
    pins, nets = sections(path)
    for port, net in pins.items():
        if net not in nets:
            print(f"FAIL  port {port} names net {net}, which the NETS section lacks")
            return 1
    found = findings(pins, nets)
    for port, net, on_port in found:
        print(f"FAIL  net {port} bears the name of port {port}, whose net is {net}"
              + (" (and it lists the port)" if on_port else ""))
    print(f"def_port_nets: {path}: {len(pins)} ports, {len(nets)} nets, {len(found)} findings")
    print("DEF PORT NETS " + ("FAIL" if found else "PASS"))
    return 1 if found else 0


def make_bad(path, out):
    """The first signal port on a net of its own name is moved, in PINS, to
    an internal net, so that the net of its name stays behind without it."""
    pins, nets = sections(path)
    port = next((p for p, n in sorted(pins.items()) if p == n and p.startswith("scan_out")), None)
    victim = next((n for n in sorted(nets) if n not in pins.values() and n not in pins
                   and "( PIN " not in nets[n]), None)
    if port is None or victim is None:
        raise SystemExit("def_port_nets: no port and internal net to make a bad copy from")
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*- " + re.escape(port) + r" \+ NET )" + re.escape(port) + r"(\s)", re.M)
    text, count = pattern.subn(lambda m: m.group(1) + victim + m.group(2), text, count=1)
    if count != 1:
        raise SystemExit(f"def_port_nets: pin {port} not found for moving")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"def_port_nets: bad copy {out}: port {port} moved to net {victim}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--bad":
        make_bad(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 2:
        sys.exit(check(sys.argv[1]))
    else:
        raise SystemExit(__doc__)
