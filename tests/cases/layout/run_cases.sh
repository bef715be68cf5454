#!/bin/sh
# Run the routed layout check on good and bad inputs

set -u
out=${1:-build/layout_cases}
python3 tests/cases/layout/make_cases.py --out "$out" || exit 1
status=0

# The good log with a clean report must pass.
if ! python3 scripts/check_layout.py --pending /dev/null --drc "$out/drc_clean.rpt" "$out/good/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, the good log did not pass"
  status=1
fi

# Each bad log, and the good log with a dirty report, must fail.
for case in unmatched unconstrained macro supply unrouted setup hold truncated; do
  if python3 scripts/check_layout.py --pending /dev/null --drc "$out/drc_clean.rpt" "$out/$case/layout_func_slow.log" >/dev/null; then
    echo "layout cases: FAIL, case $case passed"
    status=1
  else
    echo "layout cases: case $case fails as it should"
  fi
done
# A pending row covers only the endpoints that it names.
printf 'layout:unconstrained:func other_port is unread\n' > "$out/pending_other"
if python3 scripts/check_layout.py --pending "$out/pending_other" --drc "$out/drc_clean.rpt" "$out/unconstrained/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a pending row waived an endpoint it does not name"
  status=1
else
  echo "layout cases: case pending fails as it should"
fi
printf 'layout:unconstrained:func spare_out is unread\n' > "$out/pending_named"
if ! python3 scripts/check_layout.py --pending "$out/pending_named" --drc "$out/drc_clean.rpt" "$out/unconstrained/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a pending row did not waive the endpoint it names"
  status=1
fi
if python3 scripts/check_layout.py --pending /dev/null --drc "$out/drc_dirty.rpt" "$out/good/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a router DRC violation passed"
  status=1
else
  echo "layout cases: case drc fails as it should"
fi
exit $status
