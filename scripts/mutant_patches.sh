#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_patches.sh   check that every mutant patch fits the RTL
# ----------------------------------------------------------------------------
set -uo pipefail

if [[ $# -ne 1 ]]; then
    echo "mutant_patches.sh: expected the folder that holds rtl/" >&2
    exit 2
fi
root="$1"
[[ -d "$root/rtl" ]] || { echo "mutant_patches.sh: missing $root/rtl" >&2; exit 2; }

shopt -s nullglob
patches=(tests/mutants/*.patch)
[[ ${#patches[@]} -gt 0 ]] || { echo "mutant_patches.sh: no patch in tests/mutants" >&2; exit 2; }

# A patch must apply at its own lines. An offset means that the RTL moved
# under it, so the line no longer matches the draw's and the patch is made
# again.
failed=0
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    output=$(patch -p1 --dry-run --fuzz=0 -d "$root" < "$patch_file" 2>&1)
    status=$?
    if [[ $status -ne 0 ]]; then
        echo "FAIL  $name does not apply"
        grep -v '^checking' <<< "$output" | sed 's/^/      /'
        failed=1
    elif grep -q -E 'offset|fuzz' <<< "$output"; then
        echo "FAIL  $name applies only at another line"
        grep -E 'offset|fuzz' <<< "$output" | sed 's/^/      /'
        failed=1
    else
        echo "pass  $name"
    fi
done

exit $failed
