#!/bin/bash
# ----------------------------------------------------------------------------
# run_steps.sh   run make targets in turn and count the results
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all of them.
passed=0
failed=0
failures=()
log_dir="${STEP_LOG_DIR:-build/steps}"
mkdir -p "$log_dir"

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict="pass"
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict="FAIL"
        tail -n 30 "$log_dir/$step.log" | sed "s/^/    $step: /"
    fi
    echo "$verdict  $step  ($(( $(date +%s) - start )) s)"
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
