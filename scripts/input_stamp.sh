#!/bin/bash
# input_stamp.sh STAMP TAG FILE...
# Writes the TAG line and the SHA-256 of each FILE's content to STAMP, but
# only when that differs from what STAMP holds, so that the stamp's date
# moves only when the content of a stage's inputs (or the tag, such as the
# thread count) changes. A missing input is an error.
set -euo pipefail
stamp=$1
tag=$2
shift 2
new=$(mktemp)
trap 'rm -f "$new"' EXIT
echo "$tag" > "$new"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "input_stamp: $file is missing" >&2
        exit 1
    fi
    sha256sum "$file" >> "$new"
done
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    exit 0
fi
if [ -f "$stamp" ]; then
    echo "input_stamp: $stamp changed:"
    diff "$stamp" "$new" | grep '^[<>]' | head -5 || true
fi
mkdir -p "$(dirname "$stamp")"
cat "$new" > "$stamp"
