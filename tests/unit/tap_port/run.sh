#!/usr/bin/env bash
# Tap port unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tap/tap_port}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

echo "== build with Verilator"
verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
  -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb_bpp_tap_port -Mdir "$build/obj" \
  sim/fakeram_256x64.v rtl/bpp_sram_sp_256x64.sv sim/cells/ICGx2_ASAP7_75t_L.v rtl/bpp_clock_gate.sv \
  rtl/bpp_tap_buffer.sv rtl/bpp_tap_port.sv \
  tests/unit/tap_port/tb_bpp_tap_port.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }
grep -E "^%Warning" "$build/verilator.log" | grep -v "tb_bpp_tap_port" || true

echo "== simulate"
for seed in ${SEEDS:-1 2 3}; do
  echo "-- seed $seed"
  "$build/obj/Vtb_bpp_tap_port" +verilator+seed+$seed | tee "$build/sim$seed.log"
  grep -q "tb_bpp_tap_port: PASS" "$build/sim$seed.log"
done
