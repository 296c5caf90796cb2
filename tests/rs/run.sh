#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the rs_decoder testbench
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || { [ $# -ge 2 ] && [ "$2" != "--plant-fault" ]; }; then
    echo "usage: tests/rs/run.sh BUILD_DIR [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

# ============================================================================
# Vectors
# ============================================================================
python3 "$root/tests/rs/make_vectors.py" --seed 1 "$build/vectors"

# ============================================================================
# Testbench
# ============================================================================
[ -e "$root/rtl/rs/rs_decoder.sv" ] || { echo "run.sh: rtl/rs/rs_decoder.sv missing" >&2; exit 1; }
sources=("$root/rtl/common/splitter_pkg.sv" "$root/rtl/common/ram_check.sv")
for file in "$root"/rtl/rs/*_pkg.sv "$root"/rtl/rs/*.sv; do
    [ -e "$file" ] || continue
    case " ${sources[*]} " in *" $file "*) ;; *) sources+=("$file") ;; esac
done

# RTL lint is a separate check, so warnings do not stop the testbench build
verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 -Wno-fatal \
    --top-module tb_rs_decoder --Mdir "$build/obj" -o tb_rs_decoder \
    "${sources[@]}" "$root/tests/rs/tb_rs_decoder.sv" "$root/tests/rs/testbench_exit.cpp" \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }

simulate() {
    set +e
    "$build/obj/tb_rs_decoder" +stimulus="$build/vectors/stimulus.txt" \
        +expected="$1/expected.txt" +failures="$1/failures.txt" > "$1/run.log" 2>&1
    status=$?
    set -e
    cat "$1/run.log"
    return $status
}

# ============================================================================
# Normal run
# ============================================================================
simulate "$build/vectors" && status=0 || status=$?
echo "run.sh: testbench exit status $status"
if [ $# -lt 2 ]; then
    exit $status
fi

# ============================================================================
# Planted fault
# ============================================================================
# One byte of the column expected for scatter block 4 column 100 is flipped.
# The fault counts as caught only when the testbench fails on that entry in
# this run and did not fail on it in the normal run above.
mkdir -p "$build/fault"
entry=$(python3 - "$build/vectors/expected.txt" "$build/fault/expected.txt" <<'PYTHON'
import sys
source, target = sys.argv[1], sys.argv[2]
number = -1
found = None
lines = open(source).read().splitlines(keepends=True)
for position, line in enumerate(lines):
    if line.startswith("#"):
        continue
    number += 1
    fields = line.split()
    if fields[1:4] == ["scatter", "4", "100"]:
        fields[5] = "%08x" % (int(fields[5], 16) ^ 0x00005a00)
        lines[position] = " ".join(fields) + "\n"
        found = number
        break
if found is None:
    sys.exit("run.sh: no entry for scatter block 4 column 100")
open(target, "w").write("".join(lines))
print(found)
PYTHON
)
echo "run.sh: planted fault in expected entry $entry"
if grep -q "entry $entry:" "$build/vectors/failures.txt"; then
    echo "run.sh: entry $entry already fails without the fault, so the planted fault proves nothing"
    exit 1
fi
simulate "$build/fault" && status=0 || status=$?
echo "run.sh: testbench exit status $status"
if [ $status -ne 0 ] && grep -q "entry $entry: .*out_column expected" "$build/fault/failures.txt"; then
    echo "run.sh: planted fault caught"
    grep "entry $entry:" "$build/fault/failures.txt"
    exit 0
fi
echo "run.sh: planted fault NOT caught"
exit 1
