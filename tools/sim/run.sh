#!/bin/sh
# usage: run.sh SIMULATOR RUN LOG SUMMARY COMMAND...
# A run passes when the command exits 0, its last line (the simulator's own
# lines, which start with "- ", aside) is BENCH PASS, and it prints no BENCH FAIL.
set -u
simulator=$1
run=$2
log=$3
summary=$4
shift 4

start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%.2f", end - start }')

last=$(grep -v '^- ' "$log" | tail -n 1)
verdict=PASS
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  verdict=FAIL
fi

printf '%-10s %-14s %7s s  %s\n' "$simulator" "$run" "$seconds" "$verdict" | tee -a "$summary"
if [ "$verdict" = FAIL ]; then
  grep -E '^(ERROR|BENCH FAIL|%Error)' "$log" | head -n 5
  exit 1
fi
