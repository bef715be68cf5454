#!/bin/sh
# Run the scan capture simulation on inputs that it must reject
#
# tests/cases/scan_capture/run_cases.sh NETLIST CHAINS OUT WRONG_GATES

set -u
if [ $# -ne 4 ]; then
  echo "usage: tests/cases/scan_capture/run_cases.sh NETLIST CHAINS OUT functional|forced" >&2
  exit 2
fi
netlist=$1
chains=$2
out=$3
wrong=$4
mkdir -p "$out"
status=0

# Move one flop of chain 3 back by 64 places in the chain list
python3 - "$chains" "$out/moved_chains.txt" <<'PYTHON'
import sys

lines = open(sys.argv[1]).read().splitlines()
start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
first = start + 700
lines.insert(first + 64, lines.pop(first))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON

# Each run must fail with its own message.
run_case() {
  name=$1
  line=$2
  shift 2
  tools/scan_capture.sh "$@" > "$out/$name.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ]; then
    echo "scan capture cases: FAIL, case $name passed"
    status=1
  elif ! grep -qF "$line" "$out/$name.log"; then
    echo "scan capture cases: FAIL, case $name ended with $code but without '$line'"
    status=1
  else
    echo "scan capture cases: case $name ends with $code on '$line' as it should"
  fi
}

run_case moved_flop "flops did not load" "$netlist" "$out/moved_chains.txt" "$out/moved_flop"
if [ "$wrong" = functional ]; then
  run_case wrong_gates "units with both held and captured gated flops" \
    "$netlist" "$chains" "$out/wrong_gates" --gates functional
else
  run_case wrong_gates "where the test enables force every gate open" \
    "$netlist" "$chains" "$out/wrong_gates" --gates forced
fi
exit $status
