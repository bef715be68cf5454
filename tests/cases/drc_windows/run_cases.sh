#!/bin/sh
# Run the DRC window count on small run folders (needs $PYTHON_EXE with klayout)

set -u
out=${1:-build/cases/drc_windows}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
$python tests/cases/drc_windows/make_cuts.py "$out" || exit 1
status=0
. tests/cases/judge.sh

# Three windows are counted; two cuts in one window, a cut off the die, a
# folder without cuts, a stopped draw and a failed one stop the count.
for case in good:0:"3 of 468 windows reached" same:1:"the grid does not match" \
            off:1:"could not be placed" empty:1:"no window cuts" \
            stopped:1:"reached no window" failed:1:"reached no window"; do
  name=${case%%:*}
  rest=${case#*:}
  expected=${rest%%:*}
  line=${rest#*:}
  $python scripts/drc_windows.py "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  judge_case "drc window cases" "$name" "$expected" "$code" "$line" "$out/$name.log"
done
exit $status
