#!/bin/sh
# Run the GDS digest on small streams

set -u
out=${1:-build/cases/gds_digest}
mkdir -p "$out"
python3 tests/cases/gds_digest/make_streams.py "$out" || exit 1
status=0
. tests/cases/judge.sh

# A later stream of the same shapes keeps its digest; a moved edge or a cut stream does not.
for case in later:0:"same content" moved:1:"FAIL, 2 different digests" cut:1:"no ENDLIB record"; do
  name=${case%%:*}
  rest=${case#*:}
  expected=${rest%%:*}
  line=${rest#*:}
  python3 scripts/gds_digest.py --same "$out/base.gds" "$out/$name.gds" > "$out/$name.log" 2>&1
  code=$?
  judge_case "gds digest cases" "$name" "$expected" "$code" "$line" "$out/$name.log"
done
exit $status
