#!/bin/sh
# Run the floorplan check on bad copies of a placed DEF

set -u
def=$1
out=${2:-build/cases/floorplan}
python3 tests/cases/floorplan/make_cases.py --def "$def" --out "$out" || exit 1
status=0
for case in slvt:"SLVT share" turned:"north row in MX" m1_wire:"signal wires on"; do
  name=${case%%:*}
  line=${case#*:}
  if python3 scripts/check_floorplan.py --def "$out/$name.def" > "$out/$name.log" 2>&1; then
    echo "floorplan cases: FAIL, case $name passed"
    status=1
  elif grep "FAIL" "$out/$name.log" | grep -q "$line"; then
    echo "floorplan cases: case $name fails on '$line' as it should"
  else
    echo "floorplan cases: FAIL, case $name failed for another reason"
    grep FAIL "$out/$name.log"
    status=1
  fi
done
exit $status
