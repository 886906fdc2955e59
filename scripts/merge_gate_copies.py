#!/usr/bin/env python3
"""Merge the copies of split clock gates back into their gate, for a proof.

    merge_gate_copies.py NETLIST OUT
    merge_gate_copies.py --bad NETLIST OUT   a copy of NETLIST whose first
                                             gate copy takes another enable

The layout splits a clock gate by placement into copies named after it with
_splitN. A copy computes the same gated clock as its gate only if its clock,
enable and test enable come from the same nets, through buffers, pairs of
inverters, or the gated clock of another gate's copy (nested gates). This
script traces each copy's inputs to their sources, with copies already merged
standing for their gate, and only where all three match does it replace the
copy by a clock buffer from its gate's output. A copy that does not match
stops the script (exit 1), so that no proof rests on a copy that is not one.
The output then holds the gates of synthesis, each driving all its registers
through buffers.
"""

import re
import sys

GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^()]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
SPLIT = re.compile(r"^(.*)_split\d+$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


spelling = {}  # a net's name -> as the netlist writes it


def written(net):
    raw = spelling.get(net, net)
    return raw + " " if raw.startswith("\\") else raw


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        spelling.update({clean(net): net.strip() for _, net in PIN.findall(body)})
        instances.append((cell, name, pins, match.start(), match.end()))
    return instances


def main(source, target):
    text = open(source).read()
    instances = parse(text)
    if not instances:
        sys.exit(f"merge_gate_copies: no instances read from {source}")

    # Sources through buffers and inverters: net -> (input net, inverts)
    through = {}
    for cell, name, pins, _, _ in instances:
        if BUFFER_CELL.match(cell) and "A" in pins and "X" in pins:
            through[pins["X"]] = (pins["A"], False)
        elif INVERTER_CELL.match(cell) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = (pins["A"], True)
    for left, right in ASSIGN.findall(text):
        through.setdefault(clean(left), (clean(right), False))

    gates = {}
    copies = []
    for cell, name, pins, start, end in instances:
        if not GATE_CELL.match(cell):
            continue
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in pins or not pins[pin]:
                sys.exit(f"merge_gate_copies: clock gate {name} has no net on {pin}")
        match = SPLIT.match(name)
        if match:
            copies.append((match.group(1), name, cell, pins, start, end))
        else:
            gates[name] = pins

    merged = {}  # a copy's gated clock -> its gate's gated clock

    def source_of(net):
        inverted = False
        seen = set()
        while True:
            if net in merged:
                net = merged[net]
                continue
            if net in seen or net not in through:
                return net, inverted
            seen.add(net)
            net, flip = through[net]
            inverted ^= flip

    pending = list(copies)
    while pending:
        left = []
        for copy in pending:
            base, name, cell, pins, _, _ = copy
            gate = gates.get(base)
            if gate is None:
                sys.exit(f"merge_gate_copies: copy {name} has no gate {base}")
            same = all(source_of(pins.get(pin, "")) == source_of(gate.get(pin, ""))
                       for pin in ("CLK", "GATE", "SCE"))
            if same:
                merged[pins["GCLK"]] = gate["GCLK"]
            else:
                left.append(copy)
        if len(left) == len(pending):
            for base, name, _, pins, _, _ in left:
                gate = gates[base]
                detail = ", ".join(f"{pin} {source_of(pins.get(pin, ''))[0]} against {source_of(gate.get(pin, ''))[0]}"
                                   for pin in ("CLK", "GATE", "SCE")
                                   if source_of(pins.get(pin, "")) != source_of(gate.get(pin, "")))
                print(f"merge_gate_copies: copy {name} is not a copy of {base}: {detail}")
            sys.exit(1)
        pending = left

    # Each copy becomes a clock buffer from its gate's output
    pieces = []
    last = 0
    for base, name, cell, pins, start, end in sorted(copies, key=lambda c: c[4]):
        pieces.append(text[last:start])
        pieces.append(f" sky130_fd_sc_hd__clkbuf_1 \\{name}_merged  (.A({written(gates[base]['GCLK'])}),\n"
                      f"    .X({written(pins['GCLK'])}));")
        last = end
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    print(f"merge_gate_copies: {len(copies)} copies of {len({c[0] for c in copies})} clock gates "
          f"merged, each with its clock, enable and test enable traced to its gate's")


def make_bad(source, target):
    """The first copy's enable is moved to the net of another gate's enable."""
    text = open(source).read()
    instances = parse(text)
    gates = [(name, pins) for cell, name, pins, _, _ in instances
             if GATE_CELL.match(cell) and not SPLIT.match(name)]
    for cell, name, pins, start, end in instances:
        match = SPLIT.match(name)
        if not (GATE_CELL.match(cell) and match):
            continue
        other = next((p["GATE"] for n, p in gates if n != match.group(1) and p["GATE"] != pins["GATE"]), None)
        if other is None:
            break
        body = text[start:end]
        changed, count = re.subn(r"\.GATE\s*\(\s*" + re.escape(spelling[pins["GATE"]]) + r"\s*\)",
                                 ".GATE(" + written(other) + ")", body)
        if count != 1:
            break
        open(target, "w").write(text[:start] + changed + text[end:])
        print(f"merge_gate_copies: bad copy {target}: {name} takes enable {other}")
        return
    sys.exit(f"merge_gate_copies: no gate copy in {source} to make a bad copy from")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--bad":
        make_bad(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3:
        main(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)
