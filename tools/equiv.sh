#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh   prove a netlist equal to its RTL
# ----------------------------------------------------------------------------
set -uo pipefail

boxes=()
macro_libs=()
while [[ $# -gt 0 && "$1" == --* ]]; do
    case "$1" in
        --box)       boxes+=("$2"); shift 2 ;;
        --macro-lib) macro_libs+=("$2"); shift 2 ;;
        *)           echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [[ $# -lt 5 ]]; then
    echo "equiv.sh: expected [--box MODULE].. [--macro-lib LIB].. DESIGN NETLIST STAGES WORK RTL.." >&2
    exit 2
fi
design="$1"
netlist="$2"
stages="$3"
work="$4"
shift 4
rtl=("$@")

template="tools/equiv/$design.yaml"
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
threads="${FLOW_THREADS:-8}"
for file in "$template" "$netlist" "$liberty" "${macro_libs[@]}"; do
    [[ -f "$file" ]] || { echo "equiv.sh: missing $file" >&2; exit 2; }
done
[[ -d "$stages" ]] || { echo "equiv.sh: missing $stages" >&2; exit 2; }

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/summary.txt"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_options=(--top "$design" --lib "$liberty")
for lib in "${macro_libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
    ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" -I rtl "${rtl[@]}" > "$work/ref.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -f "$work/in/ref.v" ]]; then
    cat "$work/ref.log"
    echo "equiv.sh: no reference for $design" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------

# A cell or a lane that drives a scan output has its pin cut loose as the
# port goes.
python3 - "$netlist" "$work/in/netlist.v" <<'PY' || exit 2
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(');')
header = re.sub(r',\s*scan_out\b', '', text[:header_end])
header = re.sub(r'\bscan_out\s*,', '', header)
body = text[header_end:]
body = re.sub(r'\(\{?\s*scan_out\[[0-9]+\]\s*\}?\)', '()', body)
body = re.sub(r'^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*\n', '', body, flags=re.M)
body = re.sub(r'^\s*assign\s+scan_out\b[^;]*;\s*\n', '', body, flags=re.M)
if re.search(r'\bscan_out\b', body.replace('.scan_out(', '')):
    sys.exit('equiv.sh: scan_out is still used in ' + sys.argv[1])
open(sys.argv[2], 'w').write(header + body)
PY

# The checker pairs no copies of a clock gate with their gate. Copies whose
# clock, enable and test enable trace to their gate's are merged into it;
# any other copy stops the check without an answer.
python3 scripts/merge_gate_copies.py "$work/in/netlist.v" "$work/in/netlist.merged.v" > "$work/merge.log" 2>&1
merge_status=$?
cat "$work/merge.log"
if [[ $merge_status -ne 0 || ! -f "$work/in/netlist.merged.v" ]]; then
    echo "equiv.sh: the gate copies of $netlist could not be merged" >&2
    exit 2
fi
mv "$work/in/netlist.merged.v" "$work/in/netlist.v"

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

# Synthesis writes its stages with the black boxes undefined, and the
# checker reads no stage that names an undefined module. Each stage gets
# the boxes' port lists, or the hints are left out and the top's
# multipliers stay undecided.
cp -r "$stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
done

# ----------------------------------------------------------------------------
# Job and run
# ----------------------------------------------------------------------------

liberties="'$liberty'"
for lib in "${macro_libs[@]}"; do
    liberties+=", '$lib'"
done
sed -e "s|@LIBERTIES@|$liberties|" -e "s|@THREADS@|$threads|" "$template" > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
tail -n 1 "$work/run.log" | cut -c 1-400
echo "equiv.sh: checker exit $status after $(( $(date +%s) - start )) s"

python3 tools/equiv_summary.py "$design" "$netlist" "$work/in/netlist.v" "$work/in/ref.v" "$work/report.json" \
    > "$work/summary.txt"
summary_status=$?
grep -h '^merge_gate_copies:' "$work/merge.log" | sed 's/^merge_gate_copies: /gate copies  /' >> "$work/summary.txt"
cat "$work/summary.txt"

# A difference exits 1. Anything else without a proof exits 2, an exhausted
# budget and a summary that fails among them.
case "$status" in
    0) [[ $summary_status -eq 0 ]] && exit 0 || exit 2 ;;
    1) exit 1 ;;
    *) exit 2 ;;
esac
