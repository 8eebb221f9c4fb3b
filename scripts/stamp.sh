#!/bin/sh
# Content stamp for make

set -eu
stamp=$1
settings=$2
shift 2

# Sum the settings and every input file
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
{
  printf 'settings %s\n' "$settings"
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    else
      printf 'missing %s\n' "$input"
    fi
  done
} > "$fresh"

# Replace the stamp only when the sums differ, so that its date moves only when some content has changed
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
