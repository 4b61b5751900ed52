#!/bin/sh
# the stamp is rewritten only when the hash of its files and settings
# changes, so make follows content rather than dates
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
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

hash=$( {
  for file in $files; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  for setting in "$@"; do
    printf '%s\n' "$setting"
  done
} | sha256sum | cut -d' ' -f1 )

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
