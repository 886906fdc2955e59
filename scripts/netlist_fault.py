# ----------------------------------------------------------------------------
# netlist_fault.py   change one gate of a netlist
# ----------------------------------------------------------------------------
# The equivalence check is shown to fail on the copy. A two-input NAND
# becomes a NOR of the same pins, at the middle instance of that cell.
import re
import sys

source, target = sys.argv[1:3]
from_cell = 'sky130_fd_sc_hd__nand2_1'
to_cell = 'sky130_fd_sc_hd__nor2_1'

text = open(source).read()
instances = list(re.finditer(r'^(\s*)' + from_cell + r'(\s+\S+\s*\()', text, flags=re.M))
if not instances:
    sys.exit(f'netlist_fault.py: no {from_cell} in {source}')

chosen = instances[len(instances) // 2]
name = chosen.group(2).strip(' (')
text = text[:chosen.start()] + chosen.group(1) + to_cell + chosen.group(2) + text[chosen.end():]
open(target, 'w').write(text)
print(f'netlist_fault.py: {name} changed from {from_cell} to {to_cell} in {target}')
