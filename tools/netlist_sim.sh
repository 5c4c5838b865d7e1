#!/bin/bash
# Bench run on netlists

set -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 TOP FILES.f LOG [+PLUSARG...]" >&2
  exit 2
fi
top=$1
files=$2
log=$3
shift 3
threads=${THREADS:-2}
limit=${SIM_TIMEOUT:-3600}

# Refuse a missing list or source
if [ ! -s "$files" ]; then
  echo "FAIL: file list $files is missing or empty"
  exit 1
fi
missing=0
while read -r source; do
  case $source in
    ''|[-+]*) continue ;;
  esac
  if [ ! -s "$source" ]; then
    echo "missing: $source"
    missing=$((missing + 1))
  fi
done < "$files"
if [ $missing -gt 0 ]; then
  echo "FAIL: $missing of the files in $files are missing"
  exit 1
fi

# Simulate in four states with the cells' specify blocks off. The second
# status line gives the end of the run in ticks of the finest precision,
# which is 1 ps for the bench.
mkdir -p "$(dirname "$log")"
status_file=${log%.log}.status
rm -f "$status_file"
echo "simulating $top $*: $(grep -c . "$files") files, $threads threads, $limit s at most"
start=$(date +%s)
timeout "$limit" poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --status "$status_file" --status-ended \
  "$@" 2>&1 | tee "$log"
status=$?
seconds=$(( $(date +%s) - start ))
ticks=$(awk '$1 == "finish" { print $2 }' "$status_file" 2>/dev/null)
simulated=$(awk -v ticks="${ticks:-0}" 'BEGIN { printf "%.3f us", ticks / 1e6 }')

if [ $status -eq 124 ]; then
  echo "FAIL: timed out after $seconds s"
  exit 1
fi
if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
  echo "PASS: $simulated simulated in $seconds s"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "FAIL: no pass line, $simulated simulated in $seconds s"
else
  echo "FAIL: simulator exit $status, $simulated simulated in $seconds s"
fi
exit 1
