#!/bin/sh
# Four-state reset check

here=$(cd "$(dirname "$0")/../tests/fourstate" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# List the design and models, unless a file list is given
if [ -n "$1" ]; then
  files=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
else
  files=$work/files.f
  echo "$root/rtl/razorbill_pkg.sv" > "$files"
  for source in "$root"/rtl/*.sv "$root"/tb/models/*.sv; do
    [ "$source" = "$root/rtl/razorbill_pkg.sv" ] || echo "$source" >> "$files"
  done
  echo "$here/fourstate_tb.sv" >> "$files"
fi

# Simulate in four states
echo "simulating $(wc -l < "$files") files"
cd "$work"
poppy sim -f "$files" --top fourstate_tb --timescale 1ps/1ps --threads 4 > sim.log 2>&1
status=$?
cat sim.log

if [ $status -eq 0 ] && grep -q "^PASS fourstate_tb" sim.log; then
  echo "PASS"
  exit 0
fi
echo "FAIL (simulator exit $status)"
exit 1
