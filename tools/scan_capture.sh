#!/usr/bin/env bash
# Scan capture simulation in Poppy

set -euo pipefail

usage() {
  echo "usage: tools/scan_capture.sh NETLIST CHAINS BUILD [--gates functional|forced] [--min-mixed N]" >&2
  echo "         [--seed N] [--fault INSTANCE/PIN=VALUE]" >&2
  exit 2
}

if [ $# -lt 3 ]; then
  usage
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
build=$(realpath -m "$3")
shift 3
gates=functional
min_mixed=3
seed=1
fault=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --gates) gates=$2; shift 2 ;;
    --min-mixed) min_mixed=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) usage ;;
  esac
done
root=$(realpath "$(dirname "$0")/..")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${SCAN_THREADS:-2}
macros="$root/sim/fakeram_256x64.v $root/sim/fakeregfile_128x64.v"
mkdir -p "$build"
cd "$root"

# Write the LVT and SLVT cell models, as the scan flush does
python3 scripts/gen_cell_models.py --netlist "$netlist" \
  --kit "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v \
  --given sim/cells/*.v $macros \
  --out "$build/cells.v"

# Simulate one capture with the include of one folder, from X and without
# the kit's timing, whose delays are all zero
simulate() {
  local folder=$1
  local design=$2
  shift 2
  {
    echo "+incdir+$folder"
    ls "$kit"/asap7sc7p5t_*_RVT_*.v
    echo "$kit/empty.v"
    ls "$root"/sim/cells/*.v
    echo "$macros" | tr ' ' '\n'
    echo "$build/cells.v"
    echo "$design"
    echo "$root/tb/scan/bpp_capture_tb.sv"
  } > "$folder/files.f"
  local start=$SECONDS
  local status=0
  poppy sim -f "$folder/files.f" --top bpp_capture_tb -nospecify --timescale 1ns/10ps \
    --threads "$threads" --build-threads "$threads" --seed "$seed" \
    +seed="$seed" +gates="$gates" +min_mixed="$min_mixed" "$@" > "$folder/capture.log" 2>&1 || status=$?
  grep -E "^scan capture|^  " "$folder/capture.log" | grep -v "shifts$" || true
  echo "scan capture: $((SECONDS - start)) s in the simulator, exit $status"
  return $status
}

# Run without a fault
echo "scan capture: fault-free run on $netlist, seed $seed, gates $gates"
mkdir -p "$build/fault_free"
python3 scripts/gen_capture_model.py --netlist "$netlist" --chains "$chains" --models $macros \
  --out "$build/fault_free/bpp_capture_model.svh"
status=0
simulate "$build/fault_free" "$netlist" +expected_out="$build/fault_free/expected.txt" || status=$?
log=$build/fault_free/capture.log
if [ "$status" != 0 ] || ! grep -Eq "^scan capture: PASS, [1-9][0-9]* flops compared" "$log"; then
  echo "scan capture: FAIL, fault-free run, see $log" >&2
  exit 1
fi
if [ -z "$fault" ]; then
  echo "scan capture: PASS"
  exit 0
fi

# Run again with the fault and compare with the fault-free run
echo "scan capture: fault run, $fault held during the capture edge"
mkdir -p "$build/fault"
python3 scripts/gen_capture_model.py --netlist "$netlist" --chains "$chains" --models $macros \
  --fault "$fault" --fault-netlist "$build/fault/bpp_fault.v" --out "$build/fault/bpp_capture_model.svh"
status=0
simulate "$build/fault" "$build/fault/bpp_fault.v" +fault_free="$build/fault_free/expected.txt" || status=$?
log=$build/fault/capture.log
if [ "$status" != 0 ]; then
  echo "scan capture: FAIL, the fault run did not complete, see $log" >&2
  exit 1
fi
if grep -q "^scan capture: fault .* detected, " "$log" && ! grep -q "NOT detected" "$log"; then
  echo "scan capture: fault $fault detected"
  exit 0
fi
if grep -q "NOT detected" "$log"; then
  echo "scan capture: fault $fault NOT detected"
else
  echo "scan capture: FAIL, no verdict in $log" >&2
fi
exit 1
