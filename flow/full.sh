#!/usr/bin/env bash
# ============================================================================
# full.sh    Full-size place and route over several seeds
# ============================================================================
# usage: flow/full.sh BUILD "SEEDS"
# The first seed of SEEDS is the committed one. Every seed runs and is
# reported even when another fails.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: flow/full.sh BUILD \"SEEDS\""
    exit 1
fi
build=$1
read -r -a seeds <<< "$2"
out=$build/full
netlist=$build/synth/splitter_top.json
status=0

if [ ! -f "$netlist" ] || [ "${#seeds[@]}" -eq 0 ]; then
    echo "full: need $netlist and at least one seed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Place and route, every seed side by side
# ----------------------------------------------------------------------------
# Each seed's exit status goes to pnr.status, which the timing check reads,
# because nextpnr reports a hold violation only through its log and status.
# A seed still running after PNR_TIMEOUT seconds is stopped and reported
# failed, because the static placer's strict legaliser never gives up on a
# flip-flop without a legal tile. Before it is stopped, its placement is read
# through gdb, and stall.txt names the cells and region it was retrying.
pnr_timeout=${PNR_TIMEOUT:-14400}

run_seed() {
    local seed=$1 folder=$out/seed$1
    FLOORPLAN_RECORD=$folder/floorplan_record.json \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" \
        --lpf constraints/splitter.lpf \
        --pre-place flow/floorplan.py \
        --placer static \
        --seed "$seed" \
        --report "$folder/report.json" \
        --detailed-timing-report \
        --textcfg "$folder/splitter_top.config" \
        --write "$folder/routed.json" \
        --log "$folder/pnr.log" \
        > "$folder/pnr.out" 2>&1 &
    local pid=$!
    ( sleep "$pnr_timeout" && touch "$folder/stalled" && flow/stall_probe.sh "$pid" "$folder" ) \
        > /dev/null 2>&1 &
    local watchdog=$!
    wait "$pid"
    local result=$?
    pkill -P "$watchdog" 2> /dev/null
    kill "$watchdog" 2> /dev/null
    if [ -f "$folder/stalled" ]; then
        result=124
        python3 flow/stall_report.py "$folder" > "$folder/stall.txt" 2>&1
    fi
    echo "$result" > "$folder/pnr.status"
    return $result
}

declare -A pids
for seed in "${seeds[@]}"; do
    mkdir -p "$out/seed$seed"
    rm -f "$out/seed$seed/pnr.status" "$out/seed$seed/stalled" "$out/seed$seed/stall.txt"
    run_seed "$seed" &
    pids[$seed]=$!
done

for seed in "${seeds[@]}"; do
    wait "${pids[$seed]}"
    result=$?
    if [ "$result" -eq 124 ]; then
        echo "full: nextpnr stopped for seed $seed after $pnr_timeout s"
        sed "s/^/seed $seed /" "$out/seed$seed/stall.txt"
    elif [ "$result" -ne 0 ]; then
        echo "full: nextpnr failed for seed $seed, see $out/seed$seed/pnr.log"
        tail -n 5 "$out/seed$seed/pnr.log"
    fi
    [ "$result" -eq 0 ] || [ "$seed" != "${seeds[0]}" ] || status=1
    grep "^floorplan:" "$out/seed$seed/pnr.out" | sed "s/^/seed $seed /"
done

# ----------------------------------------------------------------------------
# Timing of every seed
# ----------------------------------------------------------------------------

python3 flow/timing_check.py "${seeds[@]/#/$out/seed}" | tee "$out/timing.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

# ----------------------------------------------------------------------------
# Bitstream, crossings and placement picture of the committed seed
# ----------------------------------------------------------------------------

committed=$out/seed${seeds[0]}

# The JTAG USERCODE carries the VERSION register, read from the RTL
version=$(sed -n "s/.*VERSION_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/ctl/host_pkg.sv | tr -d _)
ecppack --compress --usercode "$((16#${version:-0}))" "$committed/splitter_top.config" "$out/splitter_top.bit" \
    || { echo "full: ecppack failed"; status=1; }
python3 flow/usercode_check.py "$out/splitter_top.bit" rtl/ctl/host_pkg.sv || status=1
(cd "$out" && sha256sum splitter_top.bit) | tee "$out/splitter_top.sha256"
flow/versions.sh | tee "$out/versions.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

python3 flow/crossings.py \
    --netlist "$committed/routed.json" \
    --report "$committed/report.json" \
    --log "$committed/pnr.log" \
    --output "$out/crossings.txt" \
    || status=1

picture=${PLACEMENT_PNG:-runs/full_pnr/placement.png}
python3 flow/placement_png.py "$committed/routed.json" "$picture" \
    --title "SPLITTER SEED ${seeds[0]}" \
    || status=1

# ----------------------------------------------------------------------------
# Pin and clock plan, and region table of the committed seed
# ----------------------------------------------------------------------------

python3 flow/plan_check.py "$committed" | tee "$out/plan_check.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

python3 flow/floorplan_table.py "$committed/routed.json" \
    --log "$committed/pnr.out" \
    --source "seed ${seeds[0]} of $out" \
    --output "$out/floorplan_table.rst" \
    || status=1

echo "full: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
