#!/bin/sh
# Run the gate enable check on its hand-written netlists

set -u
cases=tests/cases/gate_enables
out=${1:-build/cases/gate_enables}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
status=0
. tests/cases/judge.sh

# Read only the LVT cells and the one macro that the cases use
liberty="$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $lib/fakeram_256x64.lib"

# Each netlist must end with its own exit code and message.
while read -r name expected line; do
  python3 scripts/check_gate_enables.py --netlist "$cases/$name.v" --liberty $liberty > "$out/$name.log" 2>&1
  code=$?
  judge_case "gate enable cases" "$name" "$expected" "$code" "$line" "$out/$name.log" -F
done <<'LIST'
good 0 PASS, 3 gates
async_clear 1 asynchronous preset pin RESETN driven by u_resets.u_core_sync
port 1 FAIL port reset_in: an input port
gated_clock 1 reaches u_clocks.u_half_gate.u_cell (ICGx2_ASAP7_75t_L, clock gate)
falling_edge 1 clocked on the falling edge of core_clk
latch 1 FAIL u_clocks.tap_run$_DLATCH_P_/Q (DHLx1_ASAP7_75t_L): a latch
macro 1 FAIL u_tables.u_ram/rd_out (fakeram_256x64): a macro output
two_gates 1 2 gates under u_clocks., at least 3 expected
unparsed 1 FAIL, cannot read the netlist
other_clock 1 comes from port hclk, not core_clk
LIST
exit $status
