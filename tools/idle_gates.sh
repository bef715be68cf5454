#!/usr/bin/env bash
# Idle check of the unit clock gates with Poppy
#
# tools/idle_gates.sh [--broken MAKER] [BUILD_DIR] [+vcd=FILE +vcd_from=CYCLE +vcd_cycles=COUNT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
broken=
if [ "${1:-}" = "--broken" ]; then
  broken=$2
  shift 2
fi
build=${1:-$root/build/idle_gates}
shift || true
threads=${THREADS:-2}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

command -v poppy > /dev/null || {
  echo "idle_gates: poppy not found"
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

# write the probe of the unit gates that the RTL has
python3 tb/gate_probe.py "$rtl" "$build/bpp_tb_gate_probe.sv"

# list the sources as the bench item lists them, with the models and the probe
python3 - "$build/files.f" "$rtl" "$build/bpp_tb_gate_probe.sv" <<'EOF'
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
    for path in models + design["bench"]["files"] + [sys.argv[3]]:
        handle.write(path + "\n")
EOF

echo "idle_gates: idle run, seed $seed"
log=$build/idle.log
status=0
poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top bpp_tb -f "$build/files.f" \
  +test=idle +gate_check +seed="$seed" "$@" > "$log" 2>&1 || status=$?
grep -E "idle interval|gate u_|dump" "$log" || true

passed=0
if [ "$status" = 0 ] && [ "$(grep -v '^$' "$log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q "BENCH FAIL" "$log" && ! grep -Eqi "^(ERROR|FATAL)|assertion failed" "$log"; then
  passed=1
fi

# A broken copy passes this script only if the gate check itself fails on it.
if [ -n "$broken" ]; then
  if [ "$passed" = 1 ]; then
    echo "idle_gates: FAIL, the idle run passed on the broken copy"
    exit 1
  fi
  if ! grep -q "BENCH FAIL.*u_unit_gate" "$log"; then
    echo "idle_gates: FAIL, the run on the broken copy failed for another reason, see $log"
    grep -E "BENCH FAIL|^(ERROR|FATAL)|rror:" "$log" | head -4
    exit 1
  fi
  grep -m 2 "BENCH FAIL.*u_unit_gate" "$log"
  echo "idle_gates: PASS, the gate check failed on the broken copy"
  exit 0
fi

if [ "$passed" = 0 ]; then
  grep -E "BENCH FAIL|^(ERROR|FATAL)|rror:" "$log" | head -12
  echo "idle_gates: FAIL (exit $status), see $log"
  exit 1
fi
echo "idle_gates: PASS"
