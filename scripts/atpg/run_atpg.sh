#!/bin/bash
# Stuck-at pattern generation

set -o pipefail

if [ $# -ne 2 ] || [ ! -s "$1" ]; then
  echo "usage: $0 NETLIST WORK, with fault and yosys on PATH" >&2
  exit 2
fi
netlist=$(realpath "$1")
work=$2
here=$(dirname "$(realpath "$0")")
repo=$(realpath "$here/../..")
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
top=${TOP:-$(sed -n 's/^ *module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$netlist" | head -n 1)}
first_batch=${TV_COUNT:-100}
increment=${INCREMENT:-50}
ceiling=${CEILING:-1000}
minimum=${MIN_COVERAGE:-80}
time_limit=${ATPG_TIMEOUT:-3600}
export FAULT_THREADS=${THREADS:-2}
export TMPDIR=${TMPDIR:-/tmp}

for tool in fault yosys iverilog; do
  command -v "$tool" > /dev/null || { echo "atpg: $tool is not on PATH"; exit 2; }
done
mkdir -p "$work"
cd "$work" || exit 2
echo "atpg: $top from $netlist in $PWD, $FAULT_THREADS threads"

# Port list of the macro, from its Liberty
yosys -q -p "read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib; write_verilog -noattr -blackboxes macros.v" \
  || { echo "atpg: no macro model"; exit 1; }

# Cell models for the generator's simulations
python3 "$repo/tests/scan/cell_models.py" --kit "$kit/verilog/stdcell" --models macros.v \
  --output cells.v "$netlist" || { echo "atpg: no cell models"; exit 1; }

# Cut the scan cells, latches, clock gates and macros away
start=$(date +%s)
fault cut --scl-config "$here/cells.yml" --clock clk --reset rst_n --reset-active-low \
  --blackbox fakeram_256x128 --blackbox-models macros.v -o cut.v "$netlist" > cut.log 2>&1
status=$?
grep -vE 'LALR|shift/reduce' cut.log
if [ $status -ne 0 ] || [ ! -s cut.v ]; then
  echo "atpg: cut failed (exit $status)"
  exit 1
fi
echo "atpg: cut in $(( $(date +%s) - start )) s"

# Generate, with scan enable held low and reset held inactive
start=$(date +%s)
timeout "$time_limit" fault atpg --cell-model cells.v --clock clk --reset rst_n --reset-active-low \
  --bypassing scan_en=0 -v "$first_batch" -r "$increment" -m "$minimum" --ceiling "$ceiling" \
  -o patterns.json --output-svf patterns.svf --output-coverage-metadata coverage.yml cut.v \
  > atpg.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -vE 'LALR|shift/reduce' atpg.log

if [ $status -eq 124 ]; then
  echo "atpg: FAIL, no patterns after the limit of $time_limit s"
  exit 1
fi
if [ $status -ne 0 ] || [ ! -s patterns.json ]; then
  echo "atpg: FAIL, generator exit $status after $seconds s"
  exit 1
fi

# Figures of the run
sites=$(sed -n 's/^Found \([0-9]*\) fault sites.*/\1/p' atpg.log)
coverage=$(sed -n 's/^Simulations concluded: Coverage \(.*\)%.*/\1/p' atpg.log)
patterns=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["coverageList"]))' patterns.json)
if [ -z "$sites" ] || [ -z "$coverage" ] || [ -z "$patterns" ]; then
  echo "atpg: FAIL, the generator's log gives no fault count or coverage"
  exit 1
fi
echo "atpg: $sites fault sites, coverage $coverage%, $patterns patterns, $seconds s"
