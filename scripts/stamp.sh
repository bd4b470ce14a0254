#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh  Checksum stamp rewritten only when its inputs change
# ------------------------------------------------------------------

set -e
stamp=$1
shift

# A missing input stops the build rather than giving a stamp of its own.
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp: missing input $input" >&2
        exit 1
    fi
done

sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
