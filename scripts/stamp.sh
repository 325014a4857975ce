#!/usr/bin/env bash
# ======================================================================
# stamp.sh  Content hash of a stage's inputs, rewritten on change
# ======================================================================
# Usage: stamp.sh STAMP FILE...
# The stamp's date moves only when the names or contents of the files
# change, so make reruns a stage on content, not on checkout dates.
set -euo pipefail

stamp=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$(for file in "$@"; do
         printf '%s\n' "${file#"$PWD"/}"
         sha256sum < "$file"
       done | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
