#!/usr/bin/env bash
# Rewrite a stamp only when the content hash of its inputs changes, so make
# redoes a stage on a changed file and never on a touched one. Arguments with
# '=' are settings, every other argument must be an existing file.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

lines=()
for item in "$@"; do
  if [[ $item == *=* ]]; then
    lines+=("$item")
  elif [[ -f $item ]]; then
    lines+=("$item $(sha256sum < "$item" | cut -d' ' -f1)")
  else
    echo "stamp: input $item does not exist" >&2
    exit 1
  fi
done

new=$(printf '%s\n' "${lines[@]}" | sha256sum | cut -d' ' -f1)
# Replace the stamp in one step, so a parallel make never reads it half written
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$new" ]]; then
  echo "$new" > "$stamp.$$"
  mv "$stamp.$$" "$stamp"
fi
