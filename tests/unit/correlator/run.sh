#!/usr/bin/env bash
# Correlator, spectra store and estimate store unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/correlator}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

echo "== build with Verilator"
verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_correlator -Mdir "$build/obj" \
  rtl/bpp_pkg.sv sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/cells/ICGx2_ASAP7_75t_L.v \
  rtl/bpp_sram_sp_256x64.sv rtl/bpp_sram_tp_128x64.sv rtl/bpp_clock_gate.sv rtl/bpp_clocks.sv \
  rtl/bpp_spectra_store.sv rtl/bpp_correlator_bin.sv rtl/bpp_correlator.sv rtl/bpp_estimate_store.sv \
  tests/unit/correlator/tb_correlator.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }

echo "== simulate"
"$build/obj/Vtb_correlator" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "tb_correlator: PASS" "$build/sim.log"
