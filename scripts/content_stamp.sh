#!/bin/sh
# usage: content_stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the listed files changed, so that
# make rebuilds a stage on changed content and not on changed dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
tmp=$stamp.new
for f in "$@"; do
  if [ ! -f "$f" ]; then
    echo "content_stamp: missing input $f" >&2
    exit 1
  fi
done
sha256sum "$@" > "$tmp"
if [ -f "$stamp" ] && cmp -s "$tmp" "$stamp"; then
  rm -f "$tmp"
else
  mv "$tmp" "$stamp"
fi
