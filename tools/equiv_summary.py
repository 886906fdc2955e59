# ----------------------------------------------------------------------------
# equiv_summary.py   summary of one equivalence report
# ----------------------------------------------------------------------------
import json
import re
import sys

design, netlist, checked_netlist, reference, report_file = sys.argv[1:6]

PHYSICAL_CELL = re.compile(r'^\s*sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\w*\s', re.M)


def line(label, text):
    print(f'{label:<12} {text}')


# Registers of the reference by cell name, to name its points
register_names = {}
try:
    for cell, pins in re.findall(r'\) (_[0-9]+_) \((.*?)\);', open(reference).read(), flags=re.S):
        output = re.search(r'\.Q\(\\?([^ )]+) ?\)', pins)
        if output:
            register_names[cell] = output.group(1)
except OSError:
    pass


def named(point):
    cell = re.match(r'_[0-9]+_', point or '')
    if cell and cell.group(0) in register_names:
        return register_names[cell.group(0)] + point[cell.end():]
    return point


try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    line('equivalence', f'{design}  NOT PROVEN')
    line('netlist', netlist)
    line('verdict', f'no report from the checker ({error})')
    sys.exit(1)

verdict = report.get('verdict', 'none')
exit_code = report.get('exit_code')
proven = verdict == 'EQUIVALENT' and exit_code == 0
counted = report.get('counted') or {}
golden = report['designs'][0]['compare_points'] if report.get('designs') else {}
comparison = report.get('comparison') or {}
resources = report.get('resources') or {}
diagnosis = report.get('diagnosis') or {}

# Only cells without logic may be dropped
physical = len(PHYSICAL_CELL.findall(open(checked_netlist).read()))
dropped = (counted.get('instances_dropped') or [0, 0])[1]
dropped_ok = dropped == physical

held = [text.split(': ', 1)[1] for text in report.get('assumes', [])
        if text.startswith('inputs held at constants')]

line('equivalence', f"{design}  {'PROVEN' if proven and dropped_ok else 'NOT PROVEN'}")
line('netlist', netlist)
line('verdict', f'{verdict} (checker exit {exit_code})')
if not proven and report.get('why'):
    line('reason', report['why'][:600])
line('held', held[0] if held else 'nothing')
result = 'proved' if proven else 'compared'
line('outputs', f"{counted.get('outputs_compared', 0)} of {golden.get('top_outputs', 0)} {result}")
line('macro pins', f"{counted.get('box_pins_compared', 0)} macro input pins {result}")
line('points', f"{comparison.get('compare_points_compared', 0)} of {golden.get('collected', 0)} "
     f"compare points of the RTL {result}")
stores = counted.get('stores') or [0, 0]
line('registers', f'{stores[0]} in the RTL, {stores[1]} in the netlist, matched by the checker')
line('dropped', f'{dropped} cells, of which {physical} fill and tap cells'
     + ('' if dropped_ok else '  FAIL: cells with logic were dropped'))
line('let off', f"{counted.get('sinks_let_off', 0)} cells that only load a net")
line('time', f"{resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.1f} s CPU, "
     f"{resources.get('peak_rss_mb', 0)} MB")

# Points without a proof, by name
failing = diagnosis.get('failing', [])
open_points = diagnosis.get('open', [])
if proven:
    unproven = 0
elif diagnosis:
    unproven = diagnosis.get('failing_found', len(failing)) + diagnosis.get('undecided', len(open_points))
else:
    unproven = comparison.get('compare_points_comparable', 0) or golden.get('collected', 0)
line('unproven', f'{unproven}' + ('' if proven or diagnosis else ' (no diagnosis, every point counted)'))
for point in failing:
    line('  differs', f"{named(point.get('golden'))} / {point.get('candidate')}")
for point in open_points:
    line('  open', f"{named(point.get('point'))} ({point.get('reason')}, {point.get('gates')} gates)")
for register in diagnosis.get('unmatched', []):
    name = named(register.get('register')) if register.get('design') == 'golden' else register.get('register')
    line('  unpaired', f"{register.get('design')} {name} ({register.get('cause')})")
shown = len(failing) + len(open_points)
if unproven > shown and (failing or open_points):
    line('  more', f'{unproven - shown} more, not named in the report')

sys.exit(0 if proven and dropped_ok else 1)
