#!/usr/bin/env bash
# Capture and sample store unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/capture}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

echo "== build with Verilator"
verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_capture -Mdir "$build/obj" \
  rtl/bpp_pkg.sv sim/fakeram_256x64.v rtl/bpp_sram_sp_256x64.sv \
  rtl/bpp_capture.sv rtl/bpp_sample_store.sv \
  tests/unit/capture/tb_capture.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }

echo "== simulate"
"$build/obj/Vtb_capture" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "tb_capture: PASS" "$build/sim.log"
