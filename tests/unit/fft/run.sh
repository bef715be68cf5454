#!/usr/bin/env bash
# Transform engine unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fft}
threads=${THREADS:-4}
cases=$root/tests/cases/fft
mkdir -p "$build"
cd "$root"

echo "== check the twiddle table against its generator"
python3 scripts/gen_fft_twiddles.py --check

echo "== check the model against a floating-point DFT"
python3 tests/unit/fft/fft_model.py --self-check

echo "== write the test vectors"
python3 tests/unit/fft/fft_model.py --out "$cases"

echo "== build with Verilator"
verilator --binary --timing --assert -j "$threads" \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb_bpp_fft -Mdir "$build/obj" \
  rtl/bpp_pkg.sv sim/cells/ICGx2_ASAP7_75t_L.v rtl/bpp_clock_gate.sv \
  rtl/bpp_fft_twiddle.sv rtl/bpp_fft_delay.sv rtl/bpp_fft_rotator.sv \
  rtl/bpp_fft_rotator_eighth.sv rtl/bpp_fft_stage.sv rtl/bpp_fft.sv \
  tests/unit/fft/tb_bpp_fft.sv > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    exit 1
  }
grep -E "^%Warning" "$build/verilator.log" | grep -v "tb_bpp_fft" || true

# start every register from a random value
for seed in ${SEEDS:-1 2 3}; do
  echo "== simulate, seed $seed"
  "$build/obj/Vtb_bpp_fft" +cases="$cases" +verilator+error+limit+100 \
    +verilator+seed+$seed +verilator+rand+reset+2 > "$build/sim_$seed.log" 2>&1 || true
  grep -E "^tb_bpp_fft: |%Error|%Fatal" "$build/sim_$seed.log"
  grep -q "tb_bpp_fft: PASS" "$build/sim_$seed.log"
done
