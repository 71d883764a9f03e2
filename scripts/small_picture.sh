#!/usr/bin/env bash
# Small layout picture
set -euo pipefail

source=$1
output=$2
width=800

# Check the source
if [[ ! -f $source ]]; then
    echo "small_picture: $source not found" >&2
    exit 1
fi

# Scale to the width
# The picture is written with a 256-colour palette, which makes it a fifth
# of the size of full colour. The date chunks are left out, so the same
# source always gives the same bytes.
convert "$source" -resize "${width}x" -strip \
    -define png:exclude-chunks=date,time "PNG8:$output"

# Report the size
echo "small_picture: $output $(identify -format '%w x %h, %b' "$output")"
