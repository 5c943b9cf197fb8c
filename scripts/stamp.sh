#!/bin/sh
# Rewrites a stamp only when the content of its inputs has changed
stamp=$1
shift
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
