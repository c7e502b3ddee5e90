#!/usr/bin/env bash
# usage: stamp.sh STAMP FILE.. [-- WORD..]
# Writes the content hash of the files and the words to STAMP, and touches STAMP only
# when that hash changes, so that make redoes a stage on a change of content alone.
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$stamp")"
{
  for file in "${files[@]}"; do
    sha256sum "$file"
  done
  printf '%s\n' "$*" | sha256sum
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
