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

# The RTL that the mutants change, rtl/ or the ECO's patched copy
source="${MUTANT_RTL:-rtl}"
[[ -d "$source" ]] || { echo "mutant_proofs.sh: missing $source" >&2; exit 2; }

# Units behind the core reset synchronizer, as the top drives them
SYNCED=(pcr_reset_sync.v pcr_clock_gate.v)
declare -A UNIT_FILES=(
    [pcr_lane_synced]="pcr_lane.v"
    [pcr_sprt_ctrl_synced]="pcr_sprt_ctrl.v pcr_sprt_ctrl_steps.v pcr_sprt_ctrl_bound.v"
    [pcr_match_in_synced]="pcr_match_in.v"
    [pcr_solver_synced]="pcr_solver.v pcr_solver_datapath.v pcr_solver_divide.v pcr_solver_mac.v pcr_solver_normalise.v pcr_solver_root.v"
    [pcr_front_synced]="pcr_sampler.v pcr_edge_check.v pcr_edge_check_area.v"
)

copy_rtl() {
    mkdir -p "$1"
    cp -r "$source" "$1/rtl"
    cp tests/mutants/*_synced.v "$1/rtl/"
}

# Unchanged copy, beside which every mutant is built
mkdir -p "$work"
rm -rf "$work/golden"
copy_rtl "$work/golden"

summary="$work/$(basename "$list" .txt).summary"
printf '%-28s %-22s %-12s %s\n' mutant top result seconds > "$summary"

overall=0
while read -r name top rest; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    patch_file="tests/mutants/$name.patch"
    dir="$work/$name"
    rm -rf "$dir"
    copy_rtl "$dir"

    # A patch that does not apply exactly, or changes nothing, fails.
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d "$dir" < "$patch_file" \
            || diff -q -r "$work/golden/rtl" "$dir/rtl" > /dev/null; then
        echo "mutant_proofs.sh: $patch_file does not apply to $source" >&2
        printf '%-28s %-22s %-12s %s\n' "$name" "$top" "no-patch" 0 >> "$summary"
        overall=2
        continue
    fi

    if [[ "$top" == pcr_top ]]; then
        files=($(cd "$source" && ls *.v))
    elif [[ -n "${UNIT_FILES[$top]:-}" ]]; then
        files=("$top.v" "${SYNCED[@]}" ${UNIT_FILES[$top]})
    else
        echo "mutant_proofs.sh: unknown top $top" >&2
        exit 2
    fi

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
    printf '%-28s %-22s %-12s %s\n' "$name" "$top" "$result" "$seconds" >> "$summary"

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
