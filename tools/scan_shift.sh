#!/bin/bash
# Scan shift simulation

set -o pipefail

if [ $# -ne 3 ] || [ ! -s "$1" ] || [ ! -s "$2" ]; then
  echo "usage: $0 FILES.f EXPECTED.txt LOG, with both files present" >&2
  exit 2
fi
files=$(realpath "$1")
expected=$(realpath "$2")
log=$3
threads=${THREADS:-4}

# Simulate in four states, without the cells' timing, for 30 minutes at most
echo "simulating $(wc -l < "$files") files, $(wc -l < "$expected") chains, $threads threads"
start=$(date +%s)
timeout 1800 poppy sim -f "$files" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" +chains="$expected" 2>&1 | tee "$log"
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && grep -q '^shift: [0-9]* passed, 0 failed$' "$log"; then
  echo "PASS in $seconds s"
  exit 0
fi
echo "FAIL in $seconds s (simulator exit $status)"
exit 1
