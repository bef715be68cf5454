#!/usr/bin/env bash
# Inverter unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tap/inverter}
threads=${THREADS:-4}
cases=${CASES:-$root/tests/cases/inverter}
seed=${SEED:-1}
lanes=${LANES:-}
flags="--binary --timing --assert --timescale 1ns/1ps -j $threads -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM"
mkdir -p "$build"
cd "$root"

# take the package as it stands, or a copy with the lane count given
package=rtl/bpp_pkg.sv
if [ -n "$lanes" ]; then
  package=$build/bpp_pkg.sv
  sed -E "s/(parameter int BIN_LANES *= *)[0-9]+;/\1$lanes;/" rtl/bpp_pkg.sv > "$package"
  grep -q "BIN_LANES = $lanes;" "$package"
fi
echo "== $(grep -o 'BIN_LANES = [0-9]*' "$package")"

echo "== build the divider bench"
verilator $flags --top-module tb_bpp_inverter_divider -Mdir "$build/divider" \
  rtl/bpp_inverter_divider.sv tests/unit/inverter/tb_bpp_inverter_divider.sv > "$build/divider.log" 2>&1 || {
    cat "$build/divider.log"
    exit 1
  }

echo "== check the divider against exact division"
"$build/divider/Vtb_bpp_inverter_divider" +verilator+seed+$seed | tee "$build/divider_sim.log"
grep -q "tb_bpp_inverter_divider: PASS" "$build/divider_sim.log"

echo "== build the inverter bench"
verilator $flags --top-module tb_bpp_inverter -Mdir "$build/obj" \
  "$package" sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
  rtl/bpp_sram_sp_256x64.sv rtl/bpp_sram_tp_128x64.sv rtl/bpp_estimate_store.sv \
  rtl/bpp_inverter_divider.sv rtl/bpp_inverter_lane.sv rtl/bpp_inverter.sv \
  sim/cells/ICGx2_ASAP7_75t_L.v rtl/bpp_clock_gate.sv \
  rtl/bpp_tap_buffer.sv tests/unit/inverter/tb_bpp_inverter.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }
grep -E "^%Warning" "$build/verilator.log" | grep -v "tests/unit/inverter" || true

echo "== check the inverter against the model's vectors"
"$build/obj/Vtb_bpp_inverter" +cases="$cases" +verilator+seed+$seed "$@" | tee "$build/sim.log"
grep -q "tb_bpp_inverter: PASS" "$build/sim.log"
