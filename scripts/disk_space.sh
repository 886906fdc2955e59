#!/bin/bash
# ----------------------------------------------------------------------------
# disk_space.sh   free space ahead of a sign-off run
# ----------------------------------------------------------------------------
# Usage: disk_space.sh MIN_GB BUILD_DIR OTHER_DIR...
# BUILD_DIR is made where it does not exist yet (a clean checkout has none; a
# link is followed to its target, which is made). Every other folder must
# exist. The check fails unless each folder's file system has MIN_GB free,
# and fails as well where a folder can't be made or its free space can't be
# read.
set -u
min_gb=$1
build_dir=$2
shift 2

case "$min_gb" in
    '' | *[!0-9]*) echo "disk-space: FAIL, the minimum '$min_gb' is not a whole number of GB"; exit 1 ;;
esac

build_real=$(readlink -m "$build_dir")
if ! mkdir -p "$build_real"; then
    echo "disk-space: FAIL, the build folder $build_real can't be made"
    exit 1
fi

status=0
for dir in "$build_real" "$@"; do
    if [ ! -d "$dir" ]; then
        echo "disk-space: FAIL, $dir does not exist"
        status=1
        continue
    fi
    free_gb=$(df -Pk "$dir" | awk 'NR == 2 && $4 ~ /^[0-9]+$/ {print int($4 / 1048576)}')
    if [ -z "$free_gb" ]; then
        echo "disk-space: FAIL, the free space under $dir can't be read"
        status=1
        continue
    fi
    echo "disk-space: $free_gb GB free under $dir, $min_gb GB needed"
    if [ "$free_gb" -lt "$min_gb" ]; then
        echo "disk-space: FAIL, too little free space for sign-off under $dir"
        status=1
    fi
done
exit $status
