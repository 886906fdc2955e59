#!/bin/bash
# ----------------------------------------------------------------------------
# check_constraints_log.sh   fail a stage whose constraints match nothing
# ----------------------------------------------------------------------------
# The router only warns when an SDC object is not found or an exception has
# an empty list, so the stage log is read for those warnings.
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_constraints_log: $log is missing or empty"
        status=1
        continue
    fi
    if grep -E '\[WARNING STA-0(349|350|351|352|353|363|366|367|391|471|472|473)\]' "$log"; then
        echo "check_constraints_log: $log has constraints that match nothing"
        status=1
    fi
done
exit $status
