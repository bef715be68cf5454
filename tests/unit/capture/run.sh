#!/usr/bin/env bash
# Capture and sample store unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/capture}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

# BIN_LANES=1 or 2 builds against a copy of the package with that size
package=rtl/bpp_pkg.sv
if [ -n "${BIN_LANES:-}" ]; then
  package=$build/bpp_pkg.sv
  sed "s/parameter int BIN_LANES = [0-9]*;/parameter int BIN_LANES = $BIN_LANES;/" rtl/bpp_pkg.sv > "$package"
  grep -q "parameter int BIN_LANES = $BIN_LANES;" "$package" || {
    echo "cannot set BIN_LANES in a copy of the package"
    exit 1
  }
  echo "== package with BIN_LANES = $BIN_LANES"
fi

echo "== build with Verilator"
verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_capture -Mdir "$build/obj" \
  "$package" sim/fakeram_256x64.v rtl/bpp_sram_sp_256x64.sv \
  sim/cells/ICGx2_ASAP7_75t_L.v rtl/bpp_clock_gate.sv \
  rtl/bpp_capture.sv rtl/bpp_sample_store.sv \
  tests/unit/capture/tb_capture.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }

echo "== simulate"
"$build/obj/Vtb_capture" +verilator+seed+${SEED:-1} "$@" | tee "$build/sim.log"
grep -q "tb_capture: PASS" "$build/sim.log"
