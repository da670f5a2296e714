#!/bin/bash
set -euo pipefail

stamp=$1
shift

hash=$(for file in "$@"; do
  printf '%s ' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)

if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
  echo "$hash" > "$stamp"
  echo "stamp: $(basename "$stamp") inputs changed"
fi
