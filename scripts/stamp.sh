#!/usr/bin/env bash
# Stage input stamp
set -euo pipefail

stamp=$1
shift
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

# Hash each input file, then the words after --
while (($#)); do
    if [[ $1 == -- ]]; then
        shift
        printf 'words %s\n' "$(printf '%s' "$*" | sha256sum | cut -d' ' -f1)" >> "$next"
        break
    fi
    sha256sum "$1" >> "$next"
    shift
done

# Leave the stamp and its date alone when nothing changed
# make then redoes a stage only when the content of its inputs changes, not
# when a checkout or a copy touches their dates.
if [[ -f $stamp ]] && cmp -s "$next" "$stamp"; then
    exit 0
fi

# Name what changed
if [[ -f $stamp ]]; then
    changed=$( (diff "$stamp" "$next" || true) | sed -n 's/^> words .*/(command line)/p; s/^> [0-9a-f]*  *//p' | sort -u | tr '\n' ' ')
    echo "stamp: $(basename "$stamp"): $changed"
fi
mv "$next" "$stamp"
trap - EXIT
