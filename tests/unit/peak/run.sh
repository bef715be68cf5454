#!/usr/bin/env bash
# Peak search unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/peak}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

echo "== build with Verilator"
verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_peak -Mdir "$build/obj" \
  rtl/bpp_pkg.sv rtl/bpp_peak.sv tests/unit/peak/tb_peak.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }

echo "== simulate"
"$build/obj/Vtb_peak" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "tb_peak: PASS" "$build/sim.log"
