#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the register bridge reset testbench
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || { [ $# -ge 2 ] && [ "$2" != "--plant-fault" ]; }; then
    echo "usage: tests/bridge/run.sh BUILD_DIR [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

sources=("$root/rtl/common/splitter_pkg.sv" "$root/rtl/ctl/host_pkg.sv" "$root/rtl/common/sync_bit.sv"
         "$root/rtl/ctl/bus_bridge.sv" "$root/rtl/ctl/bus_bridge_target.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "run.sh: $file missing" >&2; exit 1; }
done

# ============================================================================
# Planted fault
# ============================================================================
# The destination side no longer loads the synchronized request level as
# its last-seen level while in reset, so a request dropped by the reset
# executes once the reset ends. The run must fail on a late execution.

folder="$build/normal"
if [ $# -ge 2 ]; then
    folder="$build/fault"
    mkdir -p "$folder"
    python3 - "$root/rtl/ctl/bus_bridge_target.sv" "$folder/bus_bridge_target.sv" <<'PYTHON' || exit 1
import re
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(if \(settling\) begin\n)(\s*last_seen\s*<=\s*request_synced;\n)")
if len(pattern.findall(text)) != 1:
    sys.exit("run.sh: fault not planted, the last-seen load in reset was not found")
open(target, "w").write(pattern.sub(r"\1", text))
print("run.sh: planted fault, last-seen level not loaded in reset")
PYTHON
    sources[4]="$folder/bus_bridge_target.sv"
fi
mkdir -p "$folder"

# ============================================================================
# Build and run
# ============================================================================

verilator --binary --timing --timescale 1ps/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_bus_bridge --Mdir "$folder/obj" -o tb_bus_bridge \
    "${sources[@]}" "$root/tests/bridge/tb_bus_bridge.sv" \
    > "$folder/verilator.log" 2>&1 || { tail -30 "$folder/verilator.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }

status=0
"$folder/obj/tb_bus_bridge" +seed=1 > "$folder/run.log" 2>&1 || status=$?
grep -v '^%Error\|^Aborting\|^- ' "$folder/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
    echo "run.sh: no result line, exit status $status"
    status=1
fi

if [ $# -lt 2 ]; then
    echo "run.sh: testbench exit status $status"
    [ -z "$summary" ] || echo "$summary"
    exit $status
fi
if [ $status -ne 0 ] && grep -q "^failed rule dropped in reset" "$folder/run.log"; then
    echo "run.sh: planted fault caught"
    exit 0
fi
echo "run.sh: planted fault NOT caught"
exit 1
