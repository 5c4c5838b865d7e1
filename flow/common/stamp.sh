#!/bin/sh
# Stage stamp

stamp=$1
settings=$2
shift 2

# Refuse a missing input rather than hash around it
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: $input is missing" >&2
    exit 1
  fi
done

# Hash the settings and the content of every input
sum=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -c1-64 )
if [ -z "$sum" ]; then
  echo "stamp: no hash for $stamp" >&2
  exit 1
fi

# Rewrite the stamp only when the hash moves, so that make sees no change
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
