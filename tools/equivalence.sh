#!/bin/bash
# Equivalence of a netlist with the RTL, by eqcheck
#
# tools/equivalence.sh NETLIST STAGES SOURCES..

set -euo pipefail
trap 'echo "equivalence: a step failed before the check"; exit 5' ERR

netlist=$1
stages=$2
shift 2
sources=("$@")

threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-1800}
platform=$(realpath "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}")

# eqcheck refuses paths through symbolic links, so work in the real folder
mkdir -p build/eqcheck
build=$(realpath build/eqcheck)
name=$(basename "$netlist" .v)
job=$build/$name

# Exit as eqcheck does: 0 equivalent, 1 not, 2 no answer, 3 to 5 refused or not run.
test -s "$netlist" || { echo "equivalence: no netlist $netlist"; exit 5; }
test -s "$stages/ladder.txt" || { echo "equivalence: no synthesis stages in $stages"; exit 5; }

# list the slow libraries as synthesis reads them, SRAM views last
libraries=()
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# write the reference from the RTL, without the scan outputs
echo "equivalence: writing the reference of ${#sources[@]} sources"
mkdir -p "$build/reference"
gatesyn ref --top bpp "${library_options[@]}" --threads "$threads" --ignore-assertions \
  --remove-port scan_out --findings "$build/reference/findings.txt" \
  -o "$build/reference/bpp.v" "${sources[@]}" > "$build/reference/ref.log" 2>&1 \
  || { cat "$build/reference/ref.log"; exit 4; }

# Inputs must lie one folder below the working folder, as copies.
echo "equivalence: preparing $job"
rm -rf "$job"
mkdir -p "$job/in"
cp "$build/reference/bpp.v" "$job/in/reference.v"
cp "$build/reference/bpp.v.boxes" "$job/in/reference.v.boxes"
cp -r "$stages" "$job/in/stages"
python3 tools/eqcheck/strip_ports.py "$netlist" "$job/in/netlist.v" scan_out || exit 3

# fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
ignored="'TAPCELL_ASAP7_75t_*', 'FILLER*_ASAP7_75t_*', 'DECAP*_ASAP7_75t_*'"
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@IGNORED@|$ignored|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  tools/eqcheck/job.yaml > "$job/job.yaml"

# run the check, where only exit 0 is a pass
echo "equivalence: checking $netlist with $threads threads"
status=0
(cd "$job" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out; exit "${PIPESTATUS[0]}") || status=$?
python3 - "$job/report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
used = report["resources"]
print(f"equivalence: {used['wall_s']:.0f} s, {used['cpu_s']:.0f} s of CPU, {used['peak_rss_mb']} MB")
EOF
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, eqcheck exit $status, see $job"
  exit "$status"
fi
echo "equivalence: PASS, $netlist is equivalent to the RTL"
