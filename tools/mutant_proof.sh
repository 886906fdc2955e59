#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_proof.sh   prove a changed RTL equal to the original from reset
# ----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -lt 5 ]]; then
    echo "mutant_proof.sh: expected DESIGN WORK GOLDEN_DIR CHANGED_DIR FILE.." >&2
    exit 2
fi
design="$1"
work="$2"
golden_dir="$3"
changed_dir="$4"
shift 4
files=("$@")

# A unit behind its reset synchronizer has a job of its own; the top has
# both clocks, the SRAMs and the lanes as boxes.
template="tools/equiv/mutant_$design.yaml"
[[ "$design" == *_synced ]] && template="tools/equiv/mutant_synced.yaml"
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
sram_dir="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib"
threads="${FLOW_THREADS:-3}"
budget="${PROOF_BUDGET_S:-900}"

libraries=("$liberty")
boxes=()
clocks="'clk'"
if [[ "$design" == pcr_top ]]; then
    clocks="'clk', 'reg_clk'"
    libraries+=("$sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
                "$sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
    boxes+=(pcr_lane)
fi
for file in "$template" "${libraries[@]}"; do
    [[ -f "$file" ]] || { echo "mutant_proof.sh: missing $file" >&2; exit 2; }
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work"/*.log "$work"/*.json "$work"/job_*.yaml
mkdir -p "$work/in"

lib_options=()
for lib in "${libraries[@]}"; do
    lib_options+=(--lib "$lib")
done
box_options=()
for box in "${boxes[@]}"; do
    box_options+=(--blackbox "$box")
done

sources() {
    local dir="$1"
    local file
    for file in "${files[@]}"; do
        echo "$dir/$file"
    done
}

# ----------------------------------------------------------------------------
# Reference and netlist of each RTL
# ----------------------------------------------------------------------------

# Both netlists come from the same synthesis, so that the proof between them
# meets alike structure wherever the RTLs agree.
for side in golden changed; do
    dir="$golden_dir"
    [[ $side == changed ]] && dir="$changed_dir"
    mapfile -t side_files < <(sources "$dir")
    gatesyn ref --top "$design" "${lib_options[@]}" "${box_options[@]}" \
        --findings "$work/in/$side.findings" -o "$work/in/$side.v" -I "$dir" "${side_files[@]}" \
        > "$work/ref_$side.log" 2>&1
    if [[ $? -ne 0 || ! -f "$work/in/$side.v" ]]; then
        tail -n 20 "$work/ref_$side.log"
        echo "mutant_proof.sh: no reference of the $side RTL" >&2
        exit 2
    fi
    gatesyn --top "$design" "${lib_options[@]}" "${box_options[@]}" --threads "$threads" \
        --same-polarity --stages "$work/in/${side}_stages" -o "$work/in/${side}_netlist.v" \
        -I "$dir" "${side_files[@]}" > "$work/synth_$side.log" 2>&1
    if [[ $? -ne 0 || ! -f "$work/in/${side}_netlist.v" ]]; then
        tail -n 20 "$work/synth_$side.log"
        echo "mutant_proof.sh: synthesis of the $side RTL failed" >&2
        exit 2
    fi

    # The checker reads no stage that names an undefined module.
    for box in "${boxes[@]}"; do
        for stage in "$work/in/${side}_stages"/*.v; do
            grep -q "^module $box(" "$stage" || cat "$work/in/$side.v.boxes" >> "$stage"
        done
    done
done

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

liberties=""
for lib in "${libraries[@]}"; do
    liberties+="${liberties:+, }'$lib'"
done

run_job() {
    local name="$1" template="$2" golden="$3" side="$4"
    sed -e "s|@LIBERTIES@|$liberties|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
        -e "s|@GOLDEN@|$golden|" \
        -e "s|@SIDE@|$side|g" -e "s|@NAME@|$name|g" -e "s|@TOP@|$design|g" \
        -e "s|@CLOCKS@|$clocks|" "$template" > "$work/job_$name.yaml"
    local start status
    start=$(date +%s)
    (cd "$work" && eqcheck --config "job_$name.yaml" > "run_$name.log" 2>&1)
    status=$?
    echo "$name: checker exit $status after $(( $(date +%s) - start )) s"
    grep -h 'Verdict:' "$work/run_$name.log" | tail -n 1 | sed 's/^.*Verdict: /    /' | cut -c 1-700
    return $status
}

# Each netlist against its own RTL, as the flow checks a netlist
for side in golden changed; do
    run_job "${side}_rtl" "tools/equiv/mutant_netlist.yaml" "in/$side.v" "$side" || exit 2
done

# The changed netlist against the golden one, from reset
run_job proof "$template" in/golden_netlist.v changed
status=$?
if [[ $status -eq 1 ]]; then
    grep -h -E 'Found difference|diagnosis' "$work/run_proof.log" | sed 's/^.*\[eqcheck\] /    /' | head -n 8
    exit 1
fi
[[ $status -eq 0 ]] || exit 2
exit 0
