#!/bin/sh
# Content stamp for make

# Rewrite STAMP only when the checksums of the FILE arguments differ from it, so that
# a stage whose inputs were touched but not changed keeps its date and is not redone.
set -eu
stamp=$1
shift
tmp="$stamp.tmp.$$"
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
sha256sum "$@" > "$tmp"
if [ -f "$stamp" ] && cmp -s "$tmp" "$stamp"; then
  rm -f "$tmp"
else
  mv "$tmp" "$stamp"
  echo "stamp: $stamp changed"
fi
