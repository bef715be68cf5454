#!/usr/bin/env bash
# Four-state check of the control outputs with Poppy
#
# tools/xcheck.sh [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/xcheck}
threads=${THREADS:-2}
mkdir -p "$build"
cd "$root"

command -v poppy > /dev/null || {
  echo "xcheck: poppy not found"
  exit 1
}

# list the sources as the bench item lists them, with the cell and macro models
python3 - "$build/files.f" <<'EOF'
import json
import os
import sys

design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
models = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/cells/ICGx2_ASAP7_75t_L.v"]
with open(sys.argv[1], "w") as handle:
    for path in design["files"] + models + design["bench"]["files"]:
        handle.write(path + "\n")
EOF

# run the bench once, from an unknown state in all four values
simulate() {
  local name=$1
  shift
  poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps \
    --top bpp_tb -f "$build/files.f" +test=xcheck "$@" > "$build/$name.log" 2>&1
}

echo "xcheck: clean run"
if ! simulate clean; then
  grep -E "BENCH FAIL|ERROR|rror:" "$build/clean.log" | head -20
  echo "xcheck: FAIL, see $build/clean.log"
  exit 1
fi
grep -E "samples of control outputs" "$build/clean.log"
grep -q "^BENCH PASS" "$build/clean.log" || {
  echo "xcheck: FAIL, the clean run did not pass"
  exit 1
}

# make sure each clock domain's check fails on an unknown output
for output in timing_valid tap_valid hreadyout; do
  echo "xcheck: $output driven unknown, which must fail"
  if simulate "break_$output" "+xcheck_break=$output"; then
    echo "xcheck: FAIL, the run with $output unknown passed"
    exit 1
  fi
  grep -q "BENCH FAIL.*$output is [xz]" "$build/break_$output.log" || {
    echo "xcheck: FAIL, the run with $output unknown failed for another reason"
    exit 1
  }
  grep -m 1 "BENCH FAIL.*$output is [xz]" "$build/break_$output.log"
done

echo "xcheck: PASS"
