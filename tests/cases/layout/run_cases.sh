#!/bin/sh
# Run the routed layout check on good and bad inputs

set -u

# output folder, then the routed database, its parasitics and the router
out=${1:-build/layout_cases}
odb=${2:-}
spef=${3:-}
router=${4:-}
python3 tests/cases/layout/make_cases.py --out "$out" --constraints constraints || exit 1
status=0
none="--pending /dev/null --config $out/allow_nothing.toml --drc $out/drc_clean.rpt"

# The good log with a clean report must pass.
if ! python3 scripts/check_layout.py $none "$out/good/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, the good log did not pass"
  status=1
fi

# Each bad log, and the good log with a dirty report, must fail.
for case in unmatched unconstrained no_input_delay no_port_delays unclocked_port no_clock_ports macro supply unrouted setup hold truncated; do
  if python3 scripts/check_layout.py $none "$out/$case/layout_func_slow.log" >/dev/null; then
    echo "layout cases: FAIL, case $case passed"
    status=1
  else
    echo "layout cases: case $case fails as it should"
  fi
done

# An unread input is left out only where the configuration allows it by
# its own name or its bus, and a clock port only where a clock is on it.
if ! python3 scripts/check_layout.py --pending /dev/null --config "$out/allow_bus.toml" --drc "$out/drc_clean.rpt" \
     "$out/left_out/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, the allowed unread input and the clock port were not left out"
  status=1
fi
for config in allow_nothing allow_other_kind allow_other_bit; do
  if python3 scripts/check_layout.py --pending /dev/null --config "$out/$config.toml" --drc "$out/drc_clean.rpt" \
       "$out/left_out/layout_func_slow.log" >/dev/null; then
    echo "layout cases: FAIL, htrans[0] was left out under $config.toml"
    status=1
  else
    echo "layout cases: case $config fails as it should"
  fi
done

# A pending row covers only the endpoints that it names.
printf 'layout-unconstrained-func other_port is unread\n' > "$out/pending_other"
if python3 scripts/check_layout.py --pending "$out/pending_other" --config "$out/allow_nothing.toml" --drc "$out/drc_clean.rpt" \
     "$out/unconstrained/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a pending row waived an endpoint it does not name"
  status=1
else
  echo "layout cases: case pending fails as it should"
fi
printf 'layout-unconstrained-func spare_out is unread\n' > "$out/pending_named"
if ! python3 scripts/check_layout.py --pending "$out/pending_named" --config "$out/allow_nothing.toml" --drc "$out/drc_clean.rpt" \
     "$out/unconstrained/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a pending row did not waive the endpoint it names"
  status=1
fi
if python3 scripts/check_layout.py $none --drc "$out/drc_dirty.rpt" "$out/good/layout_func_slow.log" >/dev/null; then
  echo "layout cases: FAIL, a router DRC violation passed"
  status=1
else
  echo "layout cases: case drc fails as it should"
fi

# read the constraints on the routed layout
if [ -z "$odb" ]; then
  echo "layout cases: the cases on the routed layout are skipped, no layout given"
  exit $status
fi
for case in constraints no_input_delay; do
  if [ $case = constraints ]; then sdc=constraints/bpp_func.sdc; else sdc=$out/no_input_delay_sdc/bpp_func.sdc; fi
  mkdir -p "$out/layout_$case"
  echo "layout cases: reading $sdc on $odb"
  if ! CORNER=slow ODB_FILE="$odb" SPEF_FILE="$spef" SDC_FILE="$sdc" $router flow/layout_checks.tcl \
       > "$out/layout_$case/layout_func_slow.log" 2>&1; then
    echo "layout cases: FAIL, the layout checks did not run, see $out/layout_$case/layout_func_slow.log"
    status=1
    continue
  fi
  python3 scripts/check_layout.py --pending /dev/null --drc "$out/drc_clean.rpt" \
    "$out/layout_$case/layout_func_slow.log" > "$out/layout_$case/check.log"
  grep "unconstrained endpoints\|input or output delay" "$out/layout_$case/check.log"
done

# The project's constraints leave no endpoint or port unconstrained, and
# the copy without the strobe's input delay must fail on that port.
if ! grep -q "ok   func slow: 0 unconstrained endpoints" "$out/layout_constraints/check.log" \
   || ! grep -q "ok   func slow: 0 ports without" "$out/layout_constraints/check.log"; then
  echo "layout cases: FAIL, the project's constraints leave endpoints or ports unconstrained"
  status=1
fi
if grep -q "FAIL func slow: 1 ports without an input or output delay, such as \['burst_window'\]" \
     "$out/layout_no_input_delay/check.log"; then
  echo "layout cases: case no_input_delay on the layout fails as it should"
else
  echo "layout cases: FAIL, the layout without the strobe's input delay was not caught"
  status=1
fi
exit $status
