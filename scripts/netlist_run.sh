#!/usr/bin/env bash
# Netlist simulation run

set -uo pipefail
if [ $# -lt 4 ] || [ "$3" != "--" ]; then
  echo "usage: $0 LOG VERDICT -- COMMAND..." >&2
  exit 2
fi
log=$1
verdict=$2
shift 3
mkdir -p "$(dirname "$log")"

# run the simulation, showing its progress
echo "netlist run: $*"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# pass only on a zero exit with the verdict line
if [ "$status" -eq 0 ] && grep -q "^$verdict" "$log"; then
  echo "netlist run: PASS ($verdict) in ${seconds} s, log $log"
  exit 0
fi
echo "netlist run: FAIL (exit $status, no '$verdict' line) after ${seconds} s, log $log"
exit 1
