#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the SPI repeat frame testbench
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || { [ $# -ge 2 ] && [ "$2" != "--plant-fault" ]; }; then
    echo "usage: tests/spi/run.sh BUILD_DIR [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

sources=("$root/rtl/common/splitter_pkg.sv" "$root/rtl/ctl/host_pkg.sv" "$root/rtl/common/sync_bit.sv"
         "$root/rtl/ctl/spi_slave.sv" "$root/rtl/ctl/bus_bridge.sv" "$root/rtl/ctl/register_bus.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "run.sh: $file missing" >&2; exit 1; }
done

# ============================================================================
# Planted fault
# ============================================================================
# The slave takes any done of its own accesses as the result of the latest
# one, so a late read that ends after the next read was issued stands for
# the next word. The run must fail on that word.

folder="$build/normal"
if [ $# -ge 2 ]; then
    folder="$build/fault"
    mkdir -p "$folder"
    python3 - "$root/rtl/ctl/spi_slave.sv" "$folder/spi_slave.sv" <<'PYTHON' || exit 1
import re
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"if \(access_done && owned && !access_valid\)")
if len(pattern.findall(text)) != 1:
    sys.exit("run.sh: fault not planted, the result condition was not found")
open(target, "w").write(pattern.sub("if (access_done && owned)", text))
print("run.sh: planted fault, done taken for the latest access")
PYTHON
    sources[3]="$folder/spi_slave.sv"
fi
mkdir -p "$folder"

# ============================================================================
# Build and run
# ============================================================================

verilator --binary --timing --timescale 1ps/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_spi_repeat --Mdir "$folder/obj" -o tb_spi_repeat \
    "${sources[@]}" "$root/tests/spi/tb_spi_repeat.sv" \
    > "$folder/verilator.log" 2>&1 || { tail -30 "$folder/verilator.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }

status=0
"$folder/obj/tb_spi_repeat" > "$folder/run.log" 2>&1 || status=$?
grep -v '^%Error\|^Aborting\|^- ' "$folder/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
    echo "run.sh: no result line, exit status $status"
    status=1
fi

if [ $# -lt 2 ]; then
    echo "run.sh: testbench exit status $status"
    exit $status
fi
if [ $status -ne 0 ] && grep -q "late read 3 after late read 2" "$folder/run.log"; then
    echo "run.sh: planted fault caught"
    exit 0
fi
echo "run.sh: planted fault NOT caught"
exit 1
