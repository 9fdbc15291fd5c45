#!/bin/bash
# Content stamp of a stage's inputs
set -euo pipefail
stamp=$1
shift

# Hash every input, name and content
mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
md5sum -- "$@" | LC_ALL=C sort -k 2 > "$fresh"
chmod 644 "$fresh"

# Keep the stamp and its date while the inputs are the same
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
  exit 0
fi

# A stamp made for the first time takes the date of the newest input, so that targets built before there were
# stamps count as up to date exactly when they are newer than every input
if [ ! -e "$stamp" ]; then
  newest=$1
  for input in "$@"; do
    if [ "$input" -nt "$newest" ]; then
      newest=$input
    fi
  done
  touch -r "$newest" "$fresh"
else
  changed=$( { diff "$stamp" "$fresh" || true; } | sed -n 's/^> [0-9a-f]*  //p' | paste -s -d ' ')
  echo "stamp: $stamp changed by ${changed:-removed inputs}"
fi
mv -f "$fresh" "$stamp"
