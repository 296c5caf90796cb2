#!/usr/bin/env bash
# ============================================================================
# versions.sh    Versions of the tools behind an image
# ============================================================================
set -uo pipefail

database=/usr/local/share/trellis/database
status=0

version() {
    local name=$1 tool=$2
    shift 2
    local text
    if ! command -v "$tool" > /dev/null; then
        printf "%-14s %s\n" "$name" "FAIL: $tool not found"
        status=1
        return
    fi
    text=$("$@" 2>&1)
    if [ $? -ne 0 ] || [ -z "$text" ]; then
        text="FAIL: no version from $*"
        status=1
    fi
    printf "%-14s %s\n" "$name" "$(echo "$text" | grep -v '^$' | head -n 1)"
}

version yosys        yosys        yosys -V
version read_slang   yosys        bash -c 'yosys -p "help read_slang" | grep -q "read_slang \[options\]" && echo "built into $(yosys -V)"'
version nextpnr-ecp5 nextpnr-ecp5 nextpnr-ecp5 --version
version ecppack      ecppack      bash -c 'ecppack --version 2>&1 | grep -i version'
version verilator    verilator    verilator --version
version iverilog     iverilog     iverilog -V
version python3      python3      python3 --version
version numpy        python3      python3 -c "import numpy; print(numpy.__version__)"
version pytest       python3      python3 -c "import pytest; print(pytest.__version__)"

# The Trellis database carries no version, so its device folder is hashed
if [ -d "$database/ECP5/LFE5U-85F" ]; then
    digest=$(cd "$database" && find ECP5/LFE5U-85F ECP5/timing ECP5/tiledata -type f -print0 2> /dev/null \
             | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1)
    printf "%-14s %s\n" "trellis-db" "sha256 $digest of ECP5/LFE5U-85F, ECP5/timing and ECP5/tiledata"
else
    printf "%-14s %s\n" "trellis-db" "FAIL: $database/ECP5/LFE5U-85F missing"
    status=1
fi
exit $status
