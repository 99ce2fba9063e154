#!/bin/sh
# Usage: STAMP_BUILD=DIR stamp.sh STAMP NOTE FILE...
# Writes the hash of NOTE and of the files' names and contents to STAMP, and leaves STAMP
# untouched when the hash is unchanged, so that make redoes a stage only when the content
# of its inputs changes. Names are taken relative to the build folder, so that a build
# moved to another folder keeps its stamps.
set -e
stamp=$1
note=$2
shift 2
hash=$( { printf '%s\n' "$note"; sha256sum "$@" | sed "s#  ${STAMP_BUILD:-build}/#  BUILD/#"; } | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp"
