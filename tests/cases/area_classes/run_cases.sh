#!/bin/sh
# Run the area table on its hand-written layout and on bad copies of it

set -u
cases=tests/cases/area_classes
out=${1:-build/cases/area_classes}
mkdir -p "$out"
status=0

# The good layout must pass.
if python3 scripts/area_classes.py --def "$cases/good.def" > "$out/good.log" 2>&1; then
  echo "area class cases: the good layout passes, $(tail -n 1 "$out/good.log" | sed 's/^area_classes: //')"
else
  echo "area class cases: FAIL, the good layout did not pass"
  tail -n 3 "$out/good.log"
  status=1
fi

# make the bad copies
sed 's/rebuffer1/spare_buffer1/g' "$cases/good.def" > "$out/unknown_name.def"
sed 's/INVx1_ASAP7_75t_L/INVx1_OTHER_KIT/' "$cases/good.def" > "$out/unknown_master.def"
sed '/- hold1 /d; s/( hold1 Y )/( rebuffer1 Y )/; s/( hold1 A ) //' "$cases/good.def" > "$out/no_hold.def"
sed 's/^END COMPONENTS/    - _200_ INVx1_ASAP7_75t_L + PLACED ( 37000 2160 ) FS ;\nEND COMPONENTS/' "$cases/good.def" > "$out/orphan.def"
sed '/^BLOCKAGES/,/^END BLOCKAGES/d' "$cases/good.def" > "$out/no_channel.def"

# Each bad copy must fail on its own message.
for case in unknown_name:"spare_buffer1 (BUFx2_ASAP7_75t_L, CORE) fits no class" \
            unknown_master:"masters not in the views: \['INVx1_OTHER_KIT'\]" \
            no_hold:"the class hold cells is empty" \
            orphan:"1 logic cells reach no named cell, such as _200_" \
            no_channel:"no hard placement blockages"; do
  name=${case%%:*}
  line=${case#*:}
  if python3 scripts/area_classes.py --def "$out/$name.def" > "$out/$name.log" 2>&1; then
    echo "area class cases: FAIL, case $name passed"
    status=1
  elif grep "FAIL" "$out/$name.log" | grep -q "$line"; then
    echo "area class cases: case $name fails on '$line' as it should"
  else
    echo "area class cases: FAIL, case $name failed for another reason"
    grep FAIL "$out/$name.log"
    status=1
  fi
done
exit $status
