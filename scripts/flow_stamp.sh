#!/bin/sh
# Usage: flow_stamp.sh STAMP FILE... [-- WORD...]
# Rewrites STAMP only when the contents of the files or the words change, so
# make reruns a stage on a change of content and never on a date alone.
set -eu

stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ $# -gt 0 ] && shift

for file in $files; do
  [ -f "$file" ] || { echo "flow_stamp: missing input $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
new=$( { for file in $files; do printf '%s ' "$file"; sha256sum < "$file"; done; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
