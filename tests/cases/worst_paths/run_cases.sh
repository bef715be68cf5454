#!/bin/sh
# Run the worst path table on bad copies of a sign-off run's timing reports

set -u
timing=$1
out=${2:-build/cases/worst_paths}
status=0

# copy the setup and hold reports of every mode and corner
copy() {
  rm -rf "$out/$1"
  for report in "$timing"/*/*/setup.rpt "$timing"/*/*/hold.rpt; do
    folder=$out/$1/${report#"$timing"/}
    mkdir -p "$(dirname "$folder")"
    cp "$report" "$folder"
  done
}

copy good
if python3 scripts/worst_paths.py --timing "$out/good" --out "$out/good.rst" > "$out/good.log" 2>&1; then
  echo "worst path cases: the good copy passes, $(tail -n 1 "$out/good.log" | sed 's/^worst_paths: //')"
else
  echo "worst path cases: FAIL, the good copy did not pass"
  status=1
fi

# Each damaged copy must fail on its own message.
copy truncated
head -n 30 "$timing/func/SS/setup.rpt" > "$out/truncated/func/SS/setup.rpt"
copy missing
rm "$out/missing/shift/FF/hold.rpt"
copy empty
echo "No paths found." > "$out/empty/func/FF/hold.rpt"
for case in truncated:"no arrival time or slack" missing:"is missing" empty:"holds no paths"; do
  name=${case%%:*}
  line=${case#*:}
  if python3 scripts/worst_paths.py --timing "$out/$name" --out "$out/$name.rst" > "$out/$name.log" 2>&1; then
    echo "worst path cases: FAIL, case $name passed"
    status=1
  elif grep "FAIL" "$out/$name.log" | grep -q "$line"; then
    echo "worst path cases: case $name fails on '$line' as it should"
  else
    echo "worst path cases: FAIL, case $name failed for another reason"
    cat "$out/$name.log"
    status=1
  fi
done
exit $status
