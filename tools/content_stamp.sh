#!/bin/sh
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# A file of its own per call, because two makes can check one stamp at once
tmp="$stamp.new.$$"
{
    printf 'tools: %s\n' "${STAMP_EXTRA:-}"
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "content_stamp: missing input $file" >&2
            exit 1
        fi
        sha256sum "$file"
    done
} > "$tmp"
# Keep the old stamp and its date when nothing changed, so stages rerun on
# content and not on the dates of a fresh checkout
if [ -f "$stamp" ] && cmp -s "$tmp" "$stamp"; then
    rm -f "$tmp"
else
    mv "$tmp" "$stamp"
fi
