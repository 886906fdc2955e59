#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py   sign-off power by cell class, unit and bank
# ----------------------------------------------------------------------------
# Generates the power tables of a run record from the sign-off command's
# per-instance power and the netlist that it was computed on.

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

CLASSES = ["sram", "clock tree", "clock gates", "registers", "combinational", "physical"]
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
SRAM = re.compile(r"^sky130_sram_")
CLOCK_BY_NAME = re.compile(r"__clk(buf|inv|dlybuf)")

# Stages of the lane, by register name
LANE_STAGES = [
    ("input registers", r"in_"),
    ("hypothesis", r"(rotation|translation|llr_)"),
    ("multiply", r"gen_(product|offset|phase)"),
    ("row sums", r"gen_row"),
    ("squares", r"gen_square"),
    ("compare and test", r"(inlier|accumulator|tested|inliers)\b"),
    ("results", r"res_"),
    ("valid bits", r"\w+_valid"),
    ("clock gate", r"u_clock_gate"),
]


def fail(text):
    sys.exit(f"power_breakdown: {text}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'(?P<open>\w+)\s*\((?P<name>[^(){}]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<values>values)\s*\(\s*"(?P<scalar>[^",]*)"\s*\)\s*;'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\s]+)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.energy = defaultdict(list)


def read_liberty(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            kind = match.group("open")
            stack.append((kind, match.group("name").strip().strip('"')))
            if kind == "cell":
                cell = Cell(stack[-1][1])
                cells[cell.name] = cell
            elif cell is not None and kind in ("ff", "latch"):
                cell.sequential = True
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
        elif cell is None:
            continue
        elif match.group("values"):
            kinds = [kind for kind, _ in stack]
            if len(kinds) >= 3 and kinds[-1] in ("rise_power", "fall_power") and kinds[-2] == "internal_power":
                try:
                    cell.energy[(stack[-3][1], kinds[-1])].append(float(match.group("scalar")))
                except ValueError:
                    pass
        else:
            key = match.group("key")
            value = match.group("value").strip('"')
            owner = stack[-1] if stack else ("", "")
            if owner[0] in ("pin", "bus") and key == "direction":
                cell.pins[owner[1]] = value
            elif owner[0] == "pin" and key == "function":
                cell.functions[owner[1]] = value
            elif owner[0] == "pin" and key == "clock_gate_clock_pin" and value == "true":
                cell.clock_pins.add(owner[1])
            elif owner[0] == "cell" and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
    if stack:
        fail(f"{path}: unbalanced braces at the end")


def is_buffer(cell):
    """A one-input, one-output cell whose output is its input or its inverse."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.sequential or cell.clock_gate:
        return False
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NET_NAME = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)")
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
HEADER = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(")


def net_names(expression):
    names = []
    for match in NET_NAME.finditer(expression):
        if match.group(1):
            names.append(match.group(1))
        elif match.group(2):
            names.append(re.sub(r"\s+", "", match.group(2)))
    return names


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = re.search(r"\bmodule\s+(\\\S+|\w+)", text)
    if not module:
        fail(f"{path}: no module")
    netlist = Netlist()
    netlist.module = module.group(1).lstrip("\\")
    for statement in text[module.end():].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("endmodule", "(")):
            continue
        words = statement.split(None, 1)

        # Ports, one net a bit
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", words[1])
            for name in net_names(words[1][width.end():] if width else words[1]):
                if width:
                    high, low = sorted((int(width.group(1)), int(width.group(2))), reverse=True)
                    for bit in range(low, high + 1):
                        netlist.ports[f"{name}[{bit}]"] = words[0]
                else:
                    netlist.ports[name] = words[0]
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled ({statement[:60]})")
        if words[0] in ("wire", "supply0", "supply1"):
            continue

        # Instances
        header = HEADER.match(statement)
        if not header:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        cell_name = header.group(1).lstrip("\\")
        instance = header.group(2).lstrip("\\")
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"{path}: no Liberty for {cell_name} ({instance})")
        pins = []
        for connection in PIN_CONNECTION.finditer(statement, header.end()):
            pin = connection.group(1)
            direction = cell.pins.get(pin)
            if direction is None:
                fail(f"{path}: {cell_name} has no pin {pin} ({instance})")
            for net in net_names(connection.group(2)):
                pins.append((pin, net))
                if direction == "output":
                    netlist.drivers[net].append((instance, pin))
                else:
                    netlist.loads[net].append((instance, pin))
        netlist.instances[instance] = (cell_name, pins)

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port].append((None, port))
        else:
            netlist.loads[port].append((None, port))
    return netlist


# ----------------------------------------------------------------------------
# Clock network and classes
# ----------------------------------------------------------------------------
def clock_network(netlist, cells, clock_ports):
    """Cells on the nets that the clock ports reach through buffers, inverters and clock gates.

    Returns the clock cells with their class, and for every clock net the
    clock gate above it (None for a free-running net)."""
    clock_cells = {}
    gate_above = {}
    pending = []
    for port in clock_ports:
        if port not in netlist.ports:
            fail(f"clock port {port} is not a port of {netlist.module}")
        gate_above[port] = None
        pending.append(port)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            cell_name, pins = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.clock_gate and pin in cell.clock_pins:
                clock_cells[instance] = "clock gates"
                gate = instance
            elif is_buffer(cell):
                clock_cells[instance] = "clock tree"
                gate = gate_above[net]
            else:
                continue
            for output_pin, output_net in pins:
                if cell.pins.get(output_pin) == "output" and output_net not in gate_above:
                    gate_above[output_net] = gate
                    pending.append(output_net)
    return clock_cells, gate_above


def classify(cells, clock_cells, instance, cell_name):
    if PHYSICAL.search(cell_name):
        return "physical"
    if SRAM.match(cell_name):
        return "sram"
    if instance in clock_cells:
        return clock_cells[instance]
    cell = cells.get(cell_name)
    if cell is not None and cell.clock_gate:
        return "clock gates"
    if cell is not None and cell.sequential:
        return "registers"
    return "combinational"


# ----------------------------------------------------------------------------
# Units and banks
# ----------------------------------------------------------------------------
def bank_name(instance):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", instance))


def unit_name(instance, lane):
    """Unit of a register, gate or macro from its own name; None for a flat cell."""
    name = bank_name(instance)
    if lane:
        for stage, pattern in LANE_STAGES:
            if re.match(pattern, name):
                return stage
        return None
    return name.split(".")[0] if "." in name else None


def normalise(weights):
    total = sum(weights.values())
    return {key: value / total for key, value in weights.items()} if total > 0 else {}


def propagate(nodes, neighbours, anchor_share, scale):
    """Shares of nodes from their neighbours, neighbours first; anchors end the walk."""
    waiting = {node: 0 for node in nodes}
    dependents = defaultdict(list)
    for node in nodes:
        for other in neighbours[node]:
            if other in waiting:
                waiting[node] += 1
                dependents[other].append(node)
    ready = [node for node, count in waiting.items() if count == 0]
    shares = {}
    remaining = iter(nodes)
    while len(shares) < len(nodes):
        if not ready:
            # A loop through latches: take any node left, with what is known
            ready.append(next(node for node in remaining if node not in shares))
        node = ready.pop()
        if node in shares:
            continue
        weights = defaultdict(float)
        for other in neighbours[node]:
            share = shares.get(other, {}) if other in waiting else anchor_share(other)
            for key, value in share.items():
                weights[key] += value
        shares[node] = scale(node, weights)
        for other in dependents[node]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    return shares


class Graph:
    def __init__(self, netlist, cells):
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        for instance, (cell_name, pins) in netlist.instances.items():
            for pin, net in pins:
                if cells[cell_name].pins.get(pin) == "output":
                    self.fanout[instance].extend(load for load, _ in netlist.loads.get(net, []) if load)
                else:
                    self.fanin[instance].extend(driver for driver, _ in netlist.drivers.get(net, []) if driver)


def shares_by(netlist, graph, clock_cells, anchors, blocks):
    """Each cell's share of the anchors' keys.

    Data cells go forward to the anchors that their outputs reach, else back to
    their sources. Clock cells go by the sink pins below them, where a clock
    gate is one pin, shared out by the sinks below it."""
    data = [instance for instance in netlist.instances if instance not in anchors and instance not in clock_cells]
    forward = propagate(data, {node: [other for other in graph.fanout[node] if other not in clock_cells]
                               for node in data},
                        lambda other: {} if other in blocks else anchors.get(other, {}), lambda _, weights: normalise(weights))
    backward = propagate(data, {node: [other for other in graph.fanin[node] if other not in clock_cells]
                                for node in data},
                         lambda other: anchors.get(other, {}), lambda _, weights: normalise(weights))
    shares = dict(anchors)
    for instance in data:
        shares[instance] = forward[instance] or backward[instance] or {"(unattributed)": 1.0}

    clock = list(clock_cells)
    below = propagate(clock, {node: graph.fanout[node] for node in clock},
                      lambda other: shares.get(other, {"(unattributed)": 1.0}),
                      lambda node, weights: normalise(weights) if clock_cells[node] == "clock gates" else dict(weights))
    for instance, kind in clock_cells.items():
        if kind == "clock tree" or instance not in anchors:
            shares[instance] = normalise(below[instance]) or {"(unattributed)": 1.0}
    return shares


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: columns {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def mw(value):
    return f"{value * 1e3:.3f}"


def print_table(title, header, rows, note=None):
    print(title)
    print()
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                         for index, value in enumerate(row)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    if note:
        print()
        print(note)
    print()


def breakdown(label, arguments, instances_path, netlist_path, cells, clock_ports, lane, block_cells):
    rows = read_instances(instances_path)
    netlist = read_netlist(netlist_path, cells)
    clock_cells, gate_above = clock_network(netlist, cells, clock_ports)
    classes = {instance: classify(cells, clock_cells, instance, cell_name)
               for instance, (cell_name, _) in netlist.instances.items()}

    # Both sides must describe the same cells
    missing = [instance for instance, cell_name, *_ in rows
               if instance not in netlist.instances and not PHYSICAL.search(cell_name)]
    if missing:
        fail(f"{label}: {len(missing)} instances of {instances_path} are not in {netlist_path}, "
             f"such as {missing[0]}")
    listed = {instance for instance, *_ in rows}
    unlisted = [instance for instance, (cell_name, _) in netlist.instances.items()
                if instance not in listed and cell_name not in block_cells]
    if unlisted:
        fail(f"{label}: {len(unlisted)} netlist instances have no power, such as {unlisted[0]}")

    # Shares by unit and by register bank
    graph = Graph(netlist, cells)
    blocks = {instance for instance, (cell_name, _) in netlist.instances.items() if cell_name in block_cells}
    unit_anchors = {}
    bank_anchors = {}
    for instance, (cell_name, _) in netlist.instances.items():
        if instance in blocks:
            unit_anchors[instance] = {f"{instance} pins": 1.0}
            bank_anchors[instance] = {f"{instance} pins": 1.0}
        elif classes[instance] in ("registers", "clock gates", "sram"):
            unit = unit_name(instance, lane)
            if unit is not None:
                unit_anchors[instance] = {unit: 1.0}
            bank_anchors[instance] = {bank_name(instance): 1.0}
    unit_shares = shares_by(netlist, graph, clock_cells, unit_anchors, blocks)
    bank_shares = shares_by(netlist, graph, clock_cells, bank_anchors, blocks)

    # Sums
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: {"bits": 0, "registers": 0.0, "clock tree": 0.0, "gates": set()})
    srams = []
    named_clock = [0, 0.0]
    total = 0.0
    for instance, cell_name, internal, switching, leakage, power in rows:
        kind = classes.get(instance) or classify(cells, clock_cells, instance, cell_name)
        entry = by_class[kind]
        for index, value in enumerate((internal, switching, leakage, power)):
            entry[index] += value
        entry[4] += 1
        total += power
        if CLOCK_BY_NAME.search(cell_name):
            named_clock[0] += 1
            named_clock[1] += power
        if kind == "physical":
            by_unit["(physical cells)"][kind] += power
            continue
        for unit, share in unit_shares[instance].items():
            by_unit[unit][kind] += power * share
        if kind == "registers":
            bank = banks[bank_name(instance)]
            bank["bits"] += 1
            bank["registers"] += power
            cell = cells[cell_name]
            clock_net = next((net for pin, net in netlist.instances[instance][1]
                              if cell.pins.get(pin) == "input" and net in gate_above), None)
            bank["gates"].add(gate_above.get(clock_net, "?") if clock_net else "?")
        elif kind == "clock tree":
            for name, share in bank_shares[instance].items():
                banks[name]["clock tree"] += power * share
        if kind == "sram":
            srams.append((instance, cell_name, power))

    summed = sum(entry[3] for entry in by_class.values())
    if abs(summed - total) > 1e-9 * max(1.0, abs(total)):
        fail(f"{label}: classes sum to {summed} W against {total} W")
    unit_sum = sum(sum(kinds.values()) for kinds in by_unit.values())
    if abs(unit_sum - total) > 1e-6 * abs(total):
        fail(f"{label}: units sum to {unit_sum} W against {total} W")

    print(f"{label}: {len(rows)} instances in the power table, {len(netlist.instances)} in the netlist")
    print()

    # By class
    class_rows = []
    for kind in CLASSES:
        if kind in by_class:
            internal, switching, leakage, power, count = by_class[kind]
            class_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(power),
                               f"{100 * power / total:.1f}"])
    class_rows.append(["total", len(rows), mw(sum(e[0] for e in by_class.values())),
                       mw(sum(e[1] for e in by_class.values())), mw(sum(e[2] for e in by_class.values())),
                       mw(total), "100.0"])
    in_tree = by_class["clock tree"][3] + by_class["clock gates"][3]
    print_table(f"{label} by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"],
                class_rows,
                f"Clock tree and clock gates are the cells on nets that the clock ports reach, {mw(in_tree)} mW. "
                f"Counted by cell name instead (clkbuf, clkinv), the tree would be {named_clock[0]} cells "
                f"and {mw(named_clock[1])} mW.")

    # SRAM ports
    if srams:
        sram_rows = []
        for instance, cell_name, power in sorted(srams):
            cell = cells[cell_name]
            ports = []
            for pin in ("clk0", "clk1"):
                rise = cell.energy.get((pin, "rise_power"), [])
                fall = cell.energy.get((pin, "fall_power"), [])
                if not rise or not fall:
                    fail(f"{cell_name}: no internal power on {pin}")
                # Energy in pJ (1 V by 1 pF), one rise and one fall a period
                ports.append((sum(rise) / len(rise) + sum(fall) / len(fall)) * 1e-12 / (arguments.period_ns * 1e-9))
            sram_rows.append([instance.replace(".u_macro", ""), mw(ports[0]), mw(ports[1]),
                              mw(power - sum(ports)), mw(power)])
        print_table(f"{label} SRAM macros by port (mW)",
                    ["bank", "port 0 clock", "port 1 clock", "outputs, leakage", "total"], sram_rows,
                    f"A port's share is the Liberty energy of its clock pin at {arguments.period_ns:g} ns, "
                    "the same whether the port is selected or not.")

    # By unit
    unit_rows = []
    shown = CLASSES[:5] if srams else CLASSES[1:5]
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        kinds = by_unit[unit]
        if unit == "(physical cells)" or sum(kinds.values()) == 0:
            continue
        unit_rows.append([unit] + [mw(kinds.get(kind, 0.0)) for kind in shown] + [mw(sum(kinds.values()))])
    unit_rows.append(["total"] + [mw(by_class[kind][3]) for kind in shown]
                     + [mw(total - by_class["physical"][3])])
    print_table(f"{label} by unit (mW)", ["unit"] + shown + ["total"], unit_rows,
                "A cell without a unit in its name is shared out by the registers, gates and macros that its "
                "outputs reach, or else by its sources. A clock tree cell is shared out by the sink pins below it.")

    # Largest register banks
    bank_rows = []
    for name, bank in sorted(banks.items(), key=lambda item: -(item[1]["registers"] + item[1]["clock tree"])):
        if bank["bits"] == 0:
            continue
        gates = sorted(gate or "none" for gate in bank["gates"])
        clock = gates[0].replace(".u_cell", "") if len(gates) == 1 else f"{len(gates)} clocks"
        bank_rows.append([name, bank["bits"], clock, mw(bank["registers"]), mw(bank["clock tree"]),
                          mw(bank["registers"] + bank["clock tree"])])
        if len(bank_rows) == arguments.banks:
            break
    print_table(f"{label} largest register banks (mW)",
                ["bank", "bits", "clock gate", "registers", "clock tree", "total"], bank_rows,
                "The clock tree column is the share of the clock tree cells above the bank, by sink pins.")
    return total, by_class


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell class, unit and register bank.")
    parser.add_argument("--power", required=True, help="the sign-off folder of the top")
    parser.add_argument("--lane-power", help="the sign-off folder of the lane")
    parser.add_argument("--lane-cell", default="pcr_lane")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--design", required=True, help="design.json, for the clocks")
    parser.add_argument("--limits", required=True, help="the top's limits, for the macro adders")
    parser.add_argument("--banks", type=int, default=20, help="register banks listed")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        clocks = json.load(handle)["clocks"]
    if not clocks:
        fail(f"{arguments.design}: no clocks")
    # The SRAMs and the lanes run on the first clock
    arguments.period_ns = clocks[0]["period_ns"]
    with open(arguments.limits, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    top_total, _ = breakdown("top", arguments, f"{arguments.power}/power/instances.tsv",
                             f"{arguments.power}/layout/final.v", cells, [clock["port"] for clock in clocks],
                             False, {arguments.lane_cell})

    lane_total = 0.0
    lane_count = 0
    if arguments.lane_power:
        lane_total, _ = breakdown("lane", arguments, f"{arguments.lane_power}/power/instances.tsv",
                                  f"{arguments.lane_power}/layout/final.v", cells, [clocks[0]["port"]], True,
                                  set())
        with open(f"{arguments.power}/layout/final.v") as handle:
            lane_count = len(re.findall(rf"^\s*{re.escape(arguments.lane_cell)}\s", handle.read(), re.M))

    # Total as the sign-off command adds it up
    rows = [["top's own cells and SRAM Liberty", "", mw(top_total)]]
    grand = top_total
    if lane_count:
        rows.append([f"{arguments.lane_cell}, from its own run", f"{lane_count} x {mw(lane_total)}",
                     mw(lane_count * lane_total)])
        grand += lane_count * lane_total
    instances = read_instances(f"{arguments.power}/power/instances.tsv")
    for cell_name, value in sorted(adders.items()):
        count = sum(1 for row in instances if row[1] == cell_name)
        if count == 0:
            fail(f"{arguments.limits} adds power to {cell_name}, which has no instance")
        rows.append([f"{cell_name} adder", f"{count} x {float(value):.3f}", mw(count * float(value) * 1e-3)])
        grand += count * float(value) * 1e-3
    rows.append(["total", "", mw(grand)])
    print_table("Total (mW)", ["part", "count x mW", "mW"], rows)

    # The sum must give the sign-off figure
    with open(f"{arguments.power}/report.json") as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{arguments.power}/report.json: no power_mw")
    difference = grand * 1e3 - figures["power_mw"]
    print(f"report power_mw {figures['power_mw']:.3f} mW, this breakdown {grand * 1e3:.3f} mW, "
          f"difference {difference:+.3f} mW")
    if abs(difference) > 0.01:
        fail(f"the breakdown misses the report's power by {difference:+.3f} mW")


if __name__ == "__main__":
    main()
