#!/usr/bin/env bash
# Scan flush simulation in Poppy

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/scan_flush.sh NETLIST CHAINS [BUILD]" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
root=$(realpath "$(dirname "$0")/..")
build=$(realpath -m "${3:-$root/build/scansim}")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${SCAN_THREADS:-2}
mkdir -p "$build"
cd "$root"

# Write the LVT and SLVT cell models and the chain include
python3 scripts/gen_cell_models.py --netlist "$netlist" \
  --kit "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v \
  --given sim/cells/*.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
  --out "$build/cells.v"
python3 scripts/gen_scan_chains.py --chains "$chains" --netlist "$netlist" \
  --out "$build/bpp_scan_chains.svh"

# List the sources
{
  echo "+incdir+$build"
  ls "$kit"/asap7sc7p5t_*_RVT_*.v
  echo "$kit/empty.v"
  ls "$root"/sim/cells/*.v
  echo "$root/sim/fakeram_256x64.v"
  echo "$root/sim/fakeregfile_128x64.v"
  echo "$build/cells.v"
  echo "$netlist"
  echo "$root/tb/scan/bpp_scan_tb.sv"
} > "$build/files.f"

# Simulate from X without the kit's timing, whose delays are all zero
echo "scan flush: simulating $netlist"
start=$SECONDS
poppy sim -f "$build/files.f" --top bpp_scan_tb -nospecify --timescale 1ns/10ps \
  --threads "$threads" --build-threads "$threads" 2>&1 | tee "$build/scan_flush.log"
echo "scan flush: $((SECONDS - start)) s in the simulator"

# Pass only on a closing line with no failed chain
if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/scan_flush.log"; then
  echo "scan flush: FAIL, see $build/scan_flush.log" >&2
  exit 1
fi
