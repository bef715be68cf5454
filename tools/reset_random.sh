#!/usr/bin/env bash
# Random-start reset runs with Poppy
#
# tools/reset_random.sh [--broken MAKER] [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
broken=
if [ "${1:-}" = "--broken" ]; then
  broken=$2
  shift 2
fi
build=${1:-$root/build/reset_random}
threads=${THREADS:-3}
seeds=${SEEDS:-1 2 3 4}
cases=${CASES:-reset_core reset_ahb reset_both sweep_core sweep_ahb}
plusargs=${PLUSARGS:-}
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.rc
cd "$root"

command -v poppy > /dev/null || {
  echo "reset_random: poppy not found"
  exit 1
}

# With --broken, run on a copy of the RTL that the maker script breaks.
# DESIGN_JSON and RTL_DIR name a patched copy of the sources.
source_rtl=${RTL_DIR:-rtl}
export RTL_DIR=$source_rtl
rtl=$source_rtl
if [ -n "$broken" ]; then
  rm -rf "$build/rtl"
  python3 "$broken" "$source_rtl" "$build/rtl"
  rtl=$build/rtl
fi

# list the sources as the bench item lists them, with the cell and macro models
python3 - "$build/files.f" "$rtl" <<'EOF'
import json
import os
import sys

design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
rtl = sys.argv[2]
models = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/cells/ICGx2_ASAP7_75t_L.v"]
with open(sys.argv[1], "w") as handle:
    for path in design["files"]:
        source = os.environ["RTL_DIR"]
        handle.write(rtl + path[len(source):] + "\n" if path.startswith(source + "/") else path + "\n")
    for path in models + design["bench"]["files"]:
        handle.write(path + "\n")
EOF

# Run one case from the random start of its seed. The seed also sets the
# bench's own draws, among them the phase of hclk against core_clk.
simulate() {
  local name=$1 seed=$2
  local log=$build/$name.$seed.log
  local status=0
  poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top bpp_tb -f "$build/files.f" \
    --two-state="random:$seed" --two-state-module bpp +test="$name" +seed="$seed" $plusargs \
    > "$log" 2>&1 || status=$?
  echo "$status" > "$build/$name.$seed.rc"
  echo "reset_random: $name seed $seed ended, exit $status"
}

# A run passes on exit 0 with the bench's pass line last, no bench failure
# and no assertion or error of the simulator.
judge() {
  local name=$1 seed=$2
  local log=$build/$name.$seed.log
  local rc
  rc=$(cat "$build/$name.$seed.rc")
  if [ "$rc" = 0 ] && [ "$(grep -v '^$' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log" \
     && ! grep -Eqi "^(ERROR|FATAL)|assertion failed" "$log"; then
    echo "reset_random: $name seed $seed: PASS, $(grep -Eo '^\[.*\] [0-9]+ (core resets|resets of the AHB side|timing results)' "$log" \
      | sed 's/^\[.*\] //' | paste -sd, - | sed 's/,/, /g')"
    return 0
  fi
  echo "reset_random: $name seed $seed: FAIL (exit $rc), see $log"
  grep -Ei "BENCH FAIL|^(ERROR|FATAL)|assertion failed|rror:" "$log" | head -4 | sed 's/^/    /'
  return 1
}

# run every case for every seed, a few at a time
runs=0
for seed in $seeds; do
  for name in $cases; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    echo "reset_random: $name seed $seed"
    simulate "$name" "$seed" &
    runs=$((runs + 1))
  done
done
wait

failed=0
for seed in $seeds; do
  for name in $cases; do
    judge "$name" "$seed" || failed=$((failed + 1))
  done
done

# A broken copy passes this script only if the bench itself fails some run
# on it, and every run got as far as the bench's own verdict.
if [ -n "$broken" ]; then
  if grep -L "BENCH PASS\|BENCH FAIL" "$build"/*.log | grep -q .; then
    echo "reset_random: FAIL, a run on the broken copy ended without a verdict"
    exit 1
  fi
  caught=$(grep -l "BENCH FAIL" "$build"/*.log | wc -l)
  if [ "$caught" = 0 ]; then
    echo "reset_random: FAIL, the bench passed all $runs runs on the broken copy"
    exit 1
  fi
  echo "reset_random: PASS, the bench failed $caught of $runs runs on the broken copy"
  exit 0
fi

if [ "$failed" != 0 ]; then
  echo "reset_random: FAIL, $failed of $runs runs failed"
  exit 1
fi
echo "reset_random: PASS, $runs runs"
