#!/bin/sh
# Run the clock gating check on its hand-written netlists

set -u
cases=tests/cases/gating
out=${1:-build/cases/gating}
mkdir -p "$out"
status=0
. tests/cases/judge.sh

# Each netlist must end with its own exit code and message.
for case in gated:0:"PASS, 90.0%" ungated:1:"FAIL, 86.7%" undriven:2:"no driver and is no input"; do
  name=${case%%:*}
  rest=${case#*:}
  expected=${rest%%:*}
  line=${rest#*:}
  python3 scripts/check_gating.py --netlist "$cases/$name.v" --min-share 90 > "$out/$name.log" 2>&1
  code=$?
  judge_case "gating cases" "$name" "$expected" "$code" "$line" "$out/$name.log"
done
exit $status
