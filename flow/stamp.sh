#!/bin/sh
# stamp.sh STAMP [FILE ...] [-- SETTING ...]
# Rewrites STAMP only when the digest of the files' names and contents and of the settings changes,
# so make reruns a stage on a change of content and never on a date alone.
set -eu
stamp=$1
shift
digest=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        if [ ! -f "$1" ]; then
            echo "stamp.sh: $1 is missing" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    printf '%s\n' "$@"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
