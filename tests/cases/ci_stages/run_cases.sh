#!/bin/sh
# Run the CI stages on stand-ins that pass or fail

set -u
out=${1:-build/cases/ci_stages}
stand_in=tests/cases/ci_stages/stand_in.mk
post_layout="eco2 eco2-check-final eco2-layout-checks compact-check-cases eco2-clock-slew eco2-gating
             eco2-scan-flush eco2-equivalence"
status=0

# run the stages with the stand-ins, failing those named, on a 15-core budget
run() {
  FAIL="$2" CI_MAKEFILE=$stand_in CI_OUT="$out/$1" CI_CORES=15 THREADS=8 FUNCTION_JOBS=5 \
    scripts/ci_stages.sh > "$out/$1.log" 2>&1
}

# the result that stages.txt gives a stage
result() {
  awk -v name="$2" '$1 == name { $1 = $2 = $3 = $4 = $5 = ""; sub(/^ +/, ""); print }' "$out/$1/stages.txt"
}

mkdir -p "$out"

# With no failure, every stage passes and so does CI.
if run good ""; then
  passed=$(grep -v "^#" "$out/good/stages.txt" | grep -c " passed$")
  if [ "$passed" -eq 19 ] && grep -q "^# CI PASS" "$out/good/stages.txt"; then
    echo "ci stage cases: case good passes with 19 stages passed, as it should"
  else
    echo "ci stage cases: FAIL, case good passed with $passed of 19 stages logged as passed"
    status=1
  fi
else
  echo "ci stage cases: FAIL, case good did not pass, see $out/good.log"
  status=1
fi

# A failed simulation stops CI, while the stages beside it still run.
if run xcheck eco2-xcheck; then
  echo "ci stage cases: FAIL, case xcheck passed"
  status=1
elif [ "$(result xcheck eco2-xcheck)" = failed ] && [ "$(result xcheck eco2-equivalence)" = passed ] \
     && grep -q "^# CI FAIL, 1 of 19 stages did not pass: eco2-xcheck$" "$out/xcheck/stages.txt"; then
  echo "ci stage cases: case xcheck fails and names eco2-xcheck alone, as it should"
else
  echo "ci stage cases: FAIL, case xcheck failed without naming eco2-xcheck alone, see $out/xcheck/stages.txt"
  status=1
fi

# A failed flow leaves the ECO and every check of the layout not run, and none of them passed.
if run final compact; then
  echo "ci stage cases: FAIL, case final passed"
  status=1
else
  wrong=""
  for name in $post_layout; do
    case $(result final "$name") in
      "not run"*) ;;
      *) wrong="$wrong $name" ;;
    esac
  done
  if [ "$(result final compact)" = failed ] && [ -z "$wrong" ] && grep -q "^# CI FAIL, 9 of 19" "$out/final/stages.txt"; then
    echo "ci stage cases: case final fails with the 8 stages after it not run, as it should"
  else
    echo "ci stage cases: FAIL, case final logged${wrong:- its stages} wrongly, see $out/final/stages.txt"
    status=1
  fi
fi
exit $status
