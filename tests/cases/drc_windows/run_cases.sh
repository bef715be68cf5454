#!/bin/sh
# Run the DRC window count on small run folders (needs $PYTHON_EXE with klayout)

set -u
out=${1:-build/cases/drc_windows}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
$python tests/cases/drc_windows/make_cuts.py "$out" || exit 1
status=0

# Three windows are counted; two cuts in one window, a cut off the die and a
# folder without cuts stop the count.
for case in good:0:"3 of 468 windows reached" same:1:"the grid does not match" \
            off:1:"could not be placed" empty:1:"no window cuts"; do
  name=${case%%:*}
  rest=${case#*:}
  expected=${rest%%:*}
  line=${rest#*:}
  $python scripts/drc_windows.py "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  if [ "$code" -ne "$expected" ]; then
    echo "drc window cases: FAIL, case $name ended with $code instead of $expected"
    status=1
  elif ! grep -q "$line" "$out/$name.log"; then
    echo "drc window cases: FAIL, case $name ended with $code but without '$line'"
    status=1
  else
    echo "drc window cases: case $name ends with $code on '$line' as it should"
  fi
done
exit $status
