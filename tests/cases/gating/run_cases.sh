#!/bin/sh
# Run the clock gating check on its hand-written netlists

set -u
cases=tests/cases/gating
out=${1:-build/cases/gating}
mkdir -p "$out"
status=0

# Each netlist must end with its own exit code and message.
for case in gated:0:"PASS, 90.0%" ungated:1:"FAIL, 86.7%" undriven:2:"no driver and is no input"; do
  name=${case%%:*}
  rest=${case#*:}
  expected=${rest%%:*}
  line=${rest#*:}
  python3 scripts/check_gating.py --netlist "$cases/$name.v" --min-share 90 > "$out/$name.log" 2>&1
  code=$?
  if [ "$code" -ne "$expected" ]; then
    echo "gating cases: FAIL, case $name ended with $code instead of $expected"
    status=1
  elif ! grep -q "$line" "$out/$name.log"; then
    echo "gating cases: FAIL, case $name ended with $code but without '$line'"
    status=1
  else
    echo "gating cases: case $name ends with $code on '$line' as it should"
  fi
done
exit $status
