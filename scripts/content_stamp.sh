#!/bin/bash
# ----------------------------------------------------------------------------
# content_stamp.sh   rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
set -euo pipefail

stamp="$1"
shift

mkdir -p "$(dirname "$stamp")"
digest=$(for file in "$@"; do
    if [ -f "$file" ]; then
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    else
        printf 'missing %s\n' "$file"
    fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
