#!/usr/bin/env bash
# ============================================================================
# stall_probe.sh    Read a stalled nextpnr's placement twice, then stop it
# ============================================================================
# usage: flow/stall_probe.sh PID SEED_FOLDER
# nextpnr is stripped, so its Python interpreter is entered through gdb and
# made to write the binding of every cell. Two reads 30 s apart show which
# cells the legaliser keeps moving. The process is stopped in any case.
set -uo pipefail

pid=$1
folder=$(cd "$2" && pwd)
script=$(cd "$(dirname "$0")" && pwd)/stall_state.py

if ! command -v gdb > /dev/null; then
    echo "stall_probe: gdb not available, the placement state was not read" > "$folder/stall_probe.txt"
else
    for read in 0 1; do
        commands=$(mktemp)
        cat > "$commands" <<GDB
call (int)PyGILState_Ensure()
call (int)PyRun_SimpleString("STALL_OUTPUT = '$folder/stall_state_$read.json'\nexec(open('$script').read())")
call (void)PyGILState_Release(\$1)
detach
GDB
        timeout 300 gdb -p "$pid" -batch -x "$commands" > "$folder/stall_probe_$read.log" 2>&1
        rm -f "$commands"
        [ "$read" -eq 0 ] && sleep 30
    done
    echo "stall_probe: state read twice" > "$folder/stall_probe.txt"
fi
kill "$pid" 2> /dev/null
