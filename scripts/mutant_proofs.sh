#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_proofs.sh   prove listed mutants invisible at the block's ports
# ----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -ne 2 || -z "${MUTANT_PROOF:-}" ]]; then
    echo "mutant_proofs.sh: expected LIST WORK, with MUTANT_PROOF naming the proof script" >&2
    exit 2
fi
list="$1"
work="$2"
[[ -f "$list" ]] || { echo "mutant_proofs.sh: missing $list" >&2; exit 2; }

LANE_FILES=(pcr_lane_synced.v pcr_reset_sync.v pcr_lane.v pcr_clock_gate.v)
HARNESS=tests/mutants/pcr_lane_synced.v

# Unchanged copy, beside which every mutant is built
mkdir -p "$work"
rm -rf "$work/golden"
mkdir -p "$work/golden"
cp -r rtl "$work/golden/rtl"
cp "$HARNESS" "$work/golden/rtl/"

summary="$work/$(basename "$list" .txt).summary"
printf '%-14s %-16s %-12s %s\n' mutant top result seconds > "$summary"

overall=0
while read -r name top rest; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    patch_file="tests/mutants/$name.patch"
    dir="$work/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    cp "$HARNESS" "$dir/rtl/"

    # A patch that does not apply exactly, or changes nothing, fails.
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$dir" < "$patch_file" \
            || diff -q -r "$work/golden/rtl" "$dir/rtl" > /dev/null; then
        echo "mutant_proofs.sh: $patch_file does not apply to rtl/" >&2
        printf '%-14s %-16s %-12s %s\n' "$name" "$top" "no-patch" 0 >> "$summary"
        overall=2
        continue
    fi

    case "$top" in
        pcr_lane_synced) files=("${LANE_FILES[@]}") ;;
        pcr_top)         files=($(cd rtl && ls *.v)) ;;
        *)               echo "mutant_proofs.sh: unknown top $top" >&2; exit 2 ;;
    esac

    echo "== $name ($top)"
    start=$(date +%s)
    "$MUTANT_PROOF" "$top" "$dir/proof" "$work/golden/rtl" "$dir/rtl" "${files[@]}" \
        2>&1 | tee "$dir/proof.txt"
    status=${PIPESTATUS[0]}
    seconds=$(( $(date +%s) - start ))
    case "$status" in
        0) result=equivalent ;;
        1) result=different ;;
        *) result=undecided ;;
    esac
    printf '%-14s %-16s %-12s %s\n' "$name" "$top" "$result" "$seconds" >> "$summary"

    # A difference outranks an undecided proof in the exit status.
    if [[ $status -eq 1 ]]; then
        overall=1
    elif [[ $status -ne 0 && $overall -eq 0 ]]; then
        overall=2
    fi
done < "$list"

echo
cat "$summary"
exit $overall
