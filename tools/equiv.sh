#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh   prove a layout netlist equal to the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

design="$1"
netlist="$2"
stages="$3"
work="$4"
shift 4
rtl=("$@")

liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
threads="${FLOW_THREADS:-8}"

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference, and the netlist, without the scan outputs
gatesyn ref --top "$design" --lib "$liberty" -o "$work/in/ref.v" --remove-port scan_out -I rtl "${rtl[@]}"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(');')
header = re.sub(r',\s*scan_out\b', '', text[:header_end])
header = re.sub(r'\bscan_out\s*,', '', header)
text = header + text[header_end:]
text = re.sub(r'^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign\s+scan_out\b[^;]*;\s*\n', '', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" "tools/equiv/$design.yaml" > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer.
cd "$work"
eqcheck --config job.yaml
