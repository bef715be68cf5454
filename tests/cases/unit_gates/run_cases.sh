#!/usr/bin/env bash
# Unit gate checks on broken enables
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_gates}
threads=${THREADS:-4}
failures=0

# Build a copy of the tree with one broken enable, so that the unit benches
# run unchanged against it.
make_tree() {
  local name=$1
  local tree=$build/$name
  rm -rf "$tree"
  mkdir -p "$tree/tests"
  python3 "$root/tests/cases/unit_gates/break_gates.py" "$name" "$root/rtl" "$tree/rtl" || return 1
  cp -r "$root/sim" "$tree/sim"
  cp -r "$root/tests/unit" "$tree/tests/unit"
  ln -s "$root/tests/cases" "$tree/tests/cases"
}

# Run a bench that must fail, and look for the line that makes it fail.
expect_fail() {
  local name=$1
  local bench=$2
  local pattern=$3
  shift 3
  local log=$build/$name-$bench.log
  echo "== $name, $bench bench $*"
  if BUILD_DIR=$build/$name/obj-$bench THREADS=$threads bash "$build/$name/tests/unit/$bench/run.sh" "$@" > "$log" 2>&1; then
    echo "   passed, but the broken enable must fail it"
    failures=$((failures + 1))
  elif grep -q -E "$pattern" "$log"; then
    echo "   failed as expected: $(grep -m 1 -E "$pattern" "$log")"
  else
    echo "   failed for another reason, see $log"
    failures=$((failures + 1))
  fi
}

mkdir -p "$build"
make_tree write_tail || exit 1
make_tree short_drain || exit 1

# The held write shows only in the sample store's own check of the gate.
expect_fail write_tail capture "Assertion failed in tb_capture.u_store"

# With the checks of the design off, the comparison with the free-running
# copy must still find the short drain.
expect_fail short_drain inverter "[1-9][0-9]* differences between the gated and the free-running copies" +verilator+noassert
expect_fail short_drain inverter "Assertion failed in tb_bpp_inverter.dut"

if [ "$failures" -ne 0 ]; then
  echo "unit gate cases: $failures cases were not caught"
  exit 1
fi
echo "unit gate cases: every broken enable was caught"
