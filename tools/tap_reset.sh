#!/usr/bin/env bash
# tap_clk across core resets with Poppy
#
# tools/tap_reset.sh SOURCE_ROOT BUILD_DIR
#
# SOURCE_ROOT holds rtl/ and design.json: the checkout itself, or a patched
# copy of it. The bench and, where SOURCE_ROOT has none, the cell and macro
# models come from this checkout.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/tap_reset.sh SOURCE_ROOT BUILD_DIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
[ -d "$1" ] || {
  echo "tap_reset: FAIL, no folder $1"
  exit 1
}
source_root=$(cd "$1" && pwd)
mkdir -p "$2"
build=$(cd "$2" && pwd)
threads=${THREADS:-2}
log=$build/tap_reset.log
rm -f "$log" "$build/files.f"

command -v poppy > /dev/null || {
  echo "tap_reset: FAIL, poppy not found"
  exit 1
}
[ -f "$source_root/design.json" ] || {
  echo "tap_reset: FAIL, no design.json in $source_root"
  exit 1
}

# list the design's sources, the models and the bench
python3 - "$build/files.f" "$source_root" "$root" <<'EOF'
import json
import os
import sys

listing, source_root, root = sys.argv[1:]
design = json.load(open(os.path.join(source_root, "design.json")))
models = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/cells/ICGx2_ASAP7_75t_L.v"]
paths = [os.path.join(source_root, path) for path in design["files"]]
for model in models:
    own = os.path.join(source_root, model)
    paths.append(own if os.path.exists(own) else os.path.join(root, model))
paths.append(os.path.join(root, "tb/bpp_tap_reset_tb.sv"))
missing = [path for path in paths if not os.path.exists(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))
with open(listing, "w") as handle:
    handle.write("\n".join(paths) + "\n")
EOF

# run the bench
echo "tap_reset: sources from $source_root, log $log"
start=$(date +%s)
status=0
timeout 900 poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps \
  --top bpp_tap_reset_tb -f "$build/files.f" > "$log" 2>&1 || status=$?
echo "tap_reset: simulator exit $status after $(( $(date +%s) - start )) s"
grep -E "^\[|^FAIL" "$log" | sed 's/^/    /' || true

# Pass only on exit 0, every planned trial passed and no failure or error.
planned=$(sed -n 's/^tap_clk reset bench: \([0-9]*\) trials.*/\1/p' "$log")
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
if [ "$status" = 0 ] && [ -n "$planned" ] && [ "$result" = "$planned passed, 0 failed" ] \
   && ! grep -q "^FAIL" "$log" && ! grep -Eqi "^(ERROR|FATAL)|assertion failed|rror:" "$log"; then
  echo "tap_reset: PASS, $result"
  exit 0
fi
echo "tap_reset: FAIL, ${result:-no closing line} of ${planned:-an unknown number of} trials, see $log"
grep -Ei "^(ERROR|FATAL)|assertion failed|rror:" "$log" | head -5 | sed 's/^/    /' || true
exit 1
