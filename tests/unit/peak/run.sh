#!/usr/bin/env bash
# Peak search unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core/peak}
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
  --top-module tb_peak -Mdir "$build/obj" \
  "$package" sim/cells/ICGx2_ASAP7_75t_L.v rtl/bpp_clock_gate.sv rtl/bpp_peak.sv tests/unit/peak/tb_peak.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }

echo "== simulate"
"$build/obj/Vtb_peak" +verilator+seed+${SEED:-1} "$@" | tee "$build/sim.log"
grep -q "tb_peak: PASS" "$build/sim.log"
