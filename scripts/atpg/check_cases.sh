#!/bin/bash
# Pattern check cases

set -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 WORK, with fault, yosys and iverilog on PATH" >&2
  exit 2
fi
work=$(realpath -m "$1")
here=$(dirname "$(realpath "$0")")
cases=$(realpath "$here/../../tests/cases/atpg")
mkdir -p "$work"

# Generate patterns for the two-chain block
echo "atpg case: patterns for atpg_mini"
TV_COUNT=20 INCREMENT=20 CEILING=200 MIN_COVERAGE=95 THREADS=${THREADS:-1} \
  "$here/run_atpg.sh" "$cases/atpg_mini.v" "$work/mini" > "$work/mini.log" 2>&1 \
  || { cat "$work/mini.log"; echo "atpg case: no patterns for atpg_mini"; exit 1; }
tail -n 1 "$work/mini.log"

# $1 case, $2 netlist, $3 patterns
check() {
  python3 "$here/scan_patterns.py" --patterns "$3" --chains "$cases/atpg_mini_chains.txt" \
    --netlist "$2" --models "$work/mini/cells.v" --count 40 --work "$work/$1" > "$work/$1.log" 2>&1
}

# Check the compacted and the raw patterns on the block as it is
for set in compacted:patterns.json raw:patterns.json.raw_tv.json; do
  name=${set%%:*}
  echo "atpg case: $name patterns on atpg_mini, expecting a pass"
  check "$name" "$cases/atpg_mini.v" "$work/mini/${set#*:}" \
    || { cat "$work/$name.log"; echo "atpg case: the $name patterns failed on atpg_mini"; exit 1; }
  grep -E '^patterns: [0-9]+ passed, 0 failed$' "$work/$name.log"
done

# Check them on a copy whose u_state.f2[0] captures 0
echo "atpg case: stuck D input, expecting failed patterns"
sed -f "$cases/stuck_f2.sed" "$cases/atpg_mini.v" > "$work/atpg_mini_stuck.v"
grep -qF ".D(1'b0)" "$work/atpg_mini_stuck.v" || { echo "atpg case: the patch found no D input"; exit 1; }
if check stuck "$work/atpg_mini_stuck.v" "$work/mini/patterns.json"; then
  cat "$work/stuck.log"
  echo "atpg case: the stuck D input passed the check"
  exit 1
fi
grep -qE '^patterns: [0-9]+ passed, [1-9][0-9]* failed$' "$work/stuck.log" \
  || { cat "$work/stuck.log"; echo "atpg case: the stuck D input failed otherwise"; exit 1; }
grep -E '^patterns: [0-9]+ passed' "$work/stuck.log"
echo "atpg case: the stuck D input failed as expected"
